# -----------------------------------------------------------------------------
# noe_banks.sdc : derate of the SRAM bank view
# -----------------------------------------------------------------------------

# The bank has a typical Liberty view only, so it is derated by twice the
# cells' figure at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
