# ---------------------------------------------------------------------------
# synth_names.tcl  flop names kept for the RTL equivalence proof
# ---------------------------------------------------------------------------

# Arrays to flops
# Each array is mapped here, one flop row per element, so that a flop is
# named after its element (slot_data[4][22]). Left to the later memory
# passes, rows are widened first (slot_data from 8x128 to 2x512) and the
# flops get the widened row's index.
memory_collect
memory_map

# State machines
# FSM extraction would recode the AHB-Lite slave's three state bits into six
# flops with private names. No wire is offered to it.
setattr -set fsm_encoding {"none"} w:*
