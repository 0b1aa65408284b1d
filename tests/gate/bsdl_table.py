"""Boundary register, opcodes, IDCODE and BIST status length from the BSDL, for gate_tb."""

import re
import sys

# Port numbers as gate_tb's pin vectors hold them
PORTS = (["test_mode", "core_clk", "rst_n", "afe_ctl_strobe", "afe_ctl_data", "afe_ctl_clk"]
         + [f"afe_data({i})" for i in range(12)]
         + ["afe_frame", "afe_clk", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "host_irq"]
         + [f"gpio({i})" for i in range(4)])

KINDS = {"input": 0, "observe_only": 1, "output2": 2, "output3": 3, "control": 4}
NO_CONTROL = 255


def fail(message):
    print(f"BSDL: {message}", file=sys.stderr)
    sys.exit(1)


def attribute(text, name):
    """The text of one attribute, with its quoted pieces joined."""
    found = re.search(rf"attribute\s+{name}\s+of\s+\w+\s*:\s*\w+\s+is\s+(.*?);", text, re.S | re.I)
    if not found:
        fail(f"no attribute {name}")
    value = found[1].strip()
    if '"' not in value:
        return value
    pieces = re.findall(r'"([^"]*)"', value)
    if re.sub(r'"[^"]*"|&|\s', "", value):
        fail(f"cannot read the value of {name}")
    return "".join(pieces)


def number(text, name):
    value = attribute(text, name)
    if not value.isdigit():
        fail(f"{name} is not a number: {value}")
    return int(value)


def entries(register):
    """(cell number, fields) of each "N (fields)" entry; a port may carry an index in parentheses."""
    found = []
    at = 0
    while at < len(register):
        head = re.match(r"[\s,]*(\d+)\s*\(", register[at:])
        if not head:
            if register[at:].strip(" ,\t\n"):
                fail(f"cannot read BOUNDARY_REGISTER from '{register[at:at + 40]}'")
            break
        start = at + head.end()
        depth = 1
        end = start
        while depth and end < len(register):
            depth += {"(": 1, ")": -1}.get(register[end], 0)
            end += 1
        if depth:
            fail(f"an entry of BOUNDARY_REGISTER is not closed: '{register[at:at + 40]}'")
        found.append((head[1], register[start:end - 1]))
        at = end
    return found


def main(bsdl_path, table_path):
    try:
        text = open(bsdl_path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"--[^\n]*", "", text)

    ir_length = number(text, "INSTRUCTION_LENGTH")
    boundary_length = number(text, "BOUNDARY_LENGTH")

    # Opcodes: the first code listed for each instruction
    # and every code listed for BYPASS, as a mask with bit k for code k
    opcodes = {}
    bypass_mask = 0
    if ir_length > 5:
        fail(f"an instruction register of {ir_length} bits: the BYPASS mask holds 32 codes")
    for entry in re.split(r"\)\s*,", attribute(text, "INSTRUCTION_OPCODE")):
        found = re.fullmatch(r"\s*(\w+)\s*\(\s*([01,\s]+)\)?\s*", entry)
        if not found:
            fail(f"cannot read the opcode entry '{entry}'")
        codes = [code.strip() for code in found[2].split(",")]
        if any(not re.fullmatch(r"[01]+", code) or len(code) != ir_length for code in codes):
            fail(f"cannot read the opcode entry '{entry}'")
        opcodes[found[1].upper()] = int(codes[0], 2)
        if found[1].upper() == "BYPASS":
            for code in codes:
                bypass_mask |= 1 << int(code, 2)
    for name in ("EXTEST", "SAMPLE", "IDCODE", "BIST", "BYPASS"):
        if name not in opcodes:
            fail(f"no opcode for {name}")

    capture = attribute(text, "INSTRUCTION_CAPTURE")
    if not re.fullmatch(r"[01]+", capture) or len(capture) != ir_length:
        fail(f"cannot read INSTRUCTION_CAPTURE '{capture}'")

    # IDCODE_REGISTER lists bit 31 first, and IEEE 1149.1 fixes bit 0 at 1
    idcode = attribute(text, "IDCODE_REGISTER")
    if not re.fullmatch(r"[01]{32}", idcode) or idcode[-1] != "1":
        fail(f"cannot read IDCODE_REGISTER '{idcode}'")

    access = re.search(r"(\w+)\[(\d+)\]\s*\(\s*BIST\s*\)", attribute(text, "REGISTER_ACCESS"), re.I)
    if not access:
        fail("REGISTER_ACCESS gives no register for BIST")
    bist_length = int(access[2])

    # Compliance-enable pins are held at their pattern
    held_mask = held_value = 0
    compliance = re.fullmatch(r"\s*\(([^)]*)\)\s*\(([01]+)\)\s*", attribute(text, "COMPLIANCE_PATTERNS"))
    if not compliance:
        fail("cannot read COMPLIANCE_PATTERNS")
    pins = [pin.strip() for pin in compliance[1].split(",")]
    if len(pins) != len(compliance[2]):
        fail("COMPLIANCE_PATTERNS has as many pins as values")
    for pin, value in zip(pins, compliance[2]):
        if pin not in PORTS:
            fail(f"the compliance pin {pin} is not a boundary port")
        held_mask |= 1 << PORTS.index(pin)
        held_value |= int(value) << PORTS.index(pin)

    cells = {}
    for cell_text, fields_text in entries(attribute(text, "BOUNDARY_REGISTER")):
        cell = int(cell_text)
        fields = [field.strip() for field in fields_text.split(",")]
        if cell in cells:
            fail(f"cell {cell} is listed twice")
        if len(fields) not in (4, 7) or fields[2].lower() not in KINDS:
            fail(f"cannot read cell {cell}: ({fields_text})")
        kind = fields[2].lower()
        port = fields[1]
        if kind != "control" and port not in PORTS:
            fail(f"cell {cell} names {port}, which is not a boundary port")
        control = NO_CONTROL
        disable = 0
        if len(fields) == 7:
            if kind != "output3" or not fields[4].isdigit() or fields[5] not in ("0", "1"):
                fail(f"cannot read the control of cell {cell}")
            control = int(fields[4])
            disable = int(fields[5])
        elif kind == "output3":
            fail(f"output3 cell {cell} has no control cell")
        cells[cell] = [KINDS[kind], port, control, disable]

    if sorted(cells) != list(range(boundary_length)):
        fail(f"BOUNDARY_REGISTER does not hold cells 0 to {boundary_length - 1} once each")

    # A control cell takes the port and disable value of the output it enables
    for cell, (kind, port, control, disable) in cells.items():
        if control == NO_CONTROL:
            continue
        if control not in cells or cells[control][0] != KINDS["control"] or cells[control][1] not in ("*", port):
            fail(f"cell {cell} is enabled by cell {control}, which is no free control cell")
        cells[control][1] = port
        cells[control][3] = disable
    for cell, (kind, port, control, disable) in cells.items():
        if port not in PORTS:
            fail(f"control cell {cell} enables no output")

    with open(table_path, "w") as table:
        for cell in range(boundary_length):
            kind, port, control, disable = cells[cell]
            table.write(f"{kind:02x}{PORTS.index(port):02x}{control:02x}{disable:02x}\n")

    plusargs = {
        "ir_length": ir_length,
        "ir_capture": int(capture, 2),
        "extest": opcodes["EXTEST"],
        "sample": opcodes["SAMPLE"],
        "idcode": opcodes["IDCODE"],
        "bist": opcodes["BIST"],
        "bypass_mask": bypass_mask,
        "idcode_register": f"{int(idcode, 2):08x}",
        "bist_length": bist_length,
        "boundary_length": boundary_length,
        "held_mask": held_mask,
        "held_value": held_value,
    }
    print(" ".join(f"+{key}={value}" for key, value in plusargs.items()))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: bsdl_table.py BSDL TABLE")
    main(sys.argv[1], sys.argv[2])
