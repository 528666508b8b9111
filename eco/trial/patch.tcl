# TRIAL PATCH
# Drives the reserved bit clu_data[3] from a register that samples a function
# of three output registers on their own clock:
#   clu_data[3] <= (clu_valid | clu_last) ~^ (clu_data[0] | (clu_valid & clu_last))
# It exercises the stage and must never reach a shipped layout.

set eco_prefix eco_trial

# SOURCES
# Patch signals that exist already, by the pin that drives them
set eco_sources {
    valid_n  clu_valid_reg/QN
    last_n   clu_last_reg/QN
    flag_n   {clu_data\[0\]_reg/QN}
}

# GATES
# name  cell  output  {pin signal ...}
set eco_gates {
    any      NAND2   any      {A valid_n B last_n}
    flagged  AOI22   flagged  {A1 valid_n A2 flag_n B1 last_n B2 flag_n}
    check    XNOR2   check    {A any B flagged}
    next     INV     next_n   {A check}
    port     BUF     clu_data[3] {A check_q}
}

# FLOP
# QN holds the inverse of D, so D takes the inverted check. The flop is
# clocked from a leaf under the clock gate of the named register.
set eco_flop {
    name     check_q
    data     next_n
    output   check_q
    clock    clu_valid_reg
}
