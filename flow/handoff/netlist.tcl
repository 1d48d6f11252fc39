read_db $::env(ODB)

# Fill cells hold no devices and are left out of both netlists. Decap cells
# only connect the supplies, so only the netlist with supply pins keeps them.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(OUT)
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $::env(OUT_SUPPLY)
