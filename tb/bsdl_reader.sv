// Reads the boundary register, opcodes and IDCODE out of the project's BSDL
module bsdl_reader;

  localparam int CELLS_MAX = 128;

  string text;
  int    cells;
  int    boundary_length;
  int    instruction_length;
  string cell_port [0:CELLS_MAX-1];
  string cell_function [0:CELLS_MAX-1];
  int    cell_control [0:CELLS_MAX-1];
  int    cell_disable [0:CELLS_MAX-1];
  logic [31:0] idcode;
  int    errors;

  function automatic int find(input string hay, input string needle, input int from);
    for (int i = from; i + needle.len() <= hay.len(); i++)
      if (hay.substr(i, i + needle.len() - 1) == needle)
        return i;
    return -1;
  endfunction

  // The quoted strings of one attribute, joined, lower case, without blanks
  function automatic string attribute_text(input string name);
    string joined;
    int at;
    bit quoted;
    byte c;

    joined = "";
    at = find(text, {"attribute ", name, " of"}, 0);
    if (at < 0)
      return "";
    quoted = 1'b0;
    for (int i = at; i < text.len(); i++) begin
      c = text.getc(i);
      if (c == "\"")
        quoted = !quoted;
      else if (quoted && c != " " && c != "\t")
        joined = {joined, string'(c)};
      else if (!quoted && c == ";")
        break;
    end
    return joined.tolower();
  endfunction

  // The number after "is" in an attribute such as BOUNDARY_LENGTH
  function automatic int attribute_number(input string name);
    int at;
    int value;
    byte c;

    at = find(text, {"attribute ", name, " of"}, 0);
    if (at < 0)
      return -1;
    at = find(text, " is ", at);
    if (at < 0)
      return -1;
    value = 0;
    for (int i = at + 4; i < text.len(); i++) begin
      c = text.getc(i);
      if (c >= "0" && c <= "9")
        value = value * 10 + (c - "0");
      else if (c == ";")
        break;
    end
    return value;
  endfunction

  // The binary code listed for an instruction in INSTRUCTION_OPCODE
  function automatic int opcode(input string name);
    string opcodes;
    int at;
    int value;
    byte c;

    opcodes = attribute_text("INSTRUCTION_OPCODE");
    at = find(opcodes, {name.tolower(), "("}, 0);
    if (at < 0)
      return -1;
    value = 0;
    for (int i = at + name.len() + 1; i < opcodes.len(); i++) begin
      c = opcodes.getc(i);
      if (c == "0" || c == "1")
        value = value * 2 + (c - "0");
      else
        break;
    end
    return value;
  endfunction

  // Split one "(cell,port,function,safe[,control,disable,result])" entry
  task automatic add_cell(input int number, input string fields);
    string parts [0:7];
    int count;
    int start;

    count = 0;
    start = 0;
    for (int i = 0; i <= fields.len(); i++) begin
      if (i == fields.len() || fields.getc(i) == ",") begin
        if (count < 8)
          parts[count] = fields.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    if (number < 0 || number >= CELLS_MAX || count < 4) begin
      errors++;
      return;
    end
    cell_port[number] = parts[1];
    cell_function[number] = parts[2];
    cell_control[number] = count >= 7 ? parts[4].atoi() : -1;
    cell_disable[number] = count >= 7 ? parts[5].atoi() : 0;
    if (number + 1 > cells)
      cells = number + 1;
  endtask

  task automatic load(input string path);
    int file;
    int status;
    string line;
    string register;
    int number;
    int depth;
    int start;
    byte c;

    text = "";
    cells = 0;
    errors = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      errors++;
      return;
    end
    // The loop ends on the count that $fgets returns: Verilator drops a call
    // whose result is never read.
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0)
        break;
      start = find(line, "--", 0);
      if (start >= 0)
        line = line.substr(0, start - 1);
      text = {text, line, " "};
    end
    $fclose(file);

    boundary_length = attribute_number("BOUNDARY_LENGTH");
    instruction_length = attribute_number("INSTRUCTION_LENGTH");

    register = attribute_text("BOUNDARY_REGISTER");
    number = 0;
    depth = 0;
    start = 0;
    for (int i = 0; i < register.len(); i++) begin
      c = register.getc(i);
      if (depth == 0 && c >= "0" && c <= "9") begin
        number = number * 10 + (c - "0");
      end else if (c == "(") begin
        if (depth == 0)
          start = i + 1;
        depth++;
      end else if (c == ")") begin
        depth--;
        if (depth == 0) begin
          add_cell(number, register.substr(start, i - 1));
          number = 0;
        end
      end
    end

    // IDCODE_REGISTER lists the bits from bit 31 down
    register = attribute_text("IDCODE_REGISTER");
    idcode = '0;
    for (int i = 0; i < register.len(); i++) begin
      c = register.getc(i);
      if (c == "0" || c == "1")
        idcode = {idcode[30:0], c == "1"};
    end
  endtask

endmodule
