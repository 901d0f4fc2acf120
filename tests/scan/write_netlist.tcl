read_db $::env(SCAN_DB)

# pads without signals, fillers and antenna diodes have no function to simulate
write_verilog -remove_cells {
  bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
} $::env(SCAN_NETLIST)
