# Board loads and input edges at the pads

# outputs drive 10 pF on the board
set_load 10.0 [all_outputs]

# The specification names no board driver, so every input pad gets a 1 ns
# edge at its pin instead of a driving cell.
set_input_transition 1.0 [all_inputs]
