# ------------------------------------------------------------------
# common.sdc      Derates, board drivers and loads of every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Board drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# 10 pF on every output pad (the kit's Liberty counts in pF)
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
