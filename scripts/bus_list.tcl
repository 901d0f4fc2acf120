# each end is {label instance-pattern pin-pattern}, with regular expressions matched against the
# database's instance and pin names, and logic is the most logic cells allowed between the ends

# corrected-hit buses
foreach end {A B} {
  foreach lane {0 1 2 3} {
    bus hit_[string tolower $end]_lane_$lane [string map [list @E $end @e [string tolower $end] @L $lane] {
      title {Corrected-hit bus @E to lane @L}
      from {{calibration unit @E} {^u_cal_@e\.hit_(valid\[@L\]|any|strip|time|charge|scale|ghost)[\[$]} {^Q$}}
      to {{lane @L} {^u_lane_@L$} {^hit_@e_}}
      width 60
      logic 0
      stations {2 {bus launch register in calibration unit @E} 3 {lane input register in lane @L}}
    }]
  }
}

# result buses
# the cluster unit drops position bit 0 (res_data[24]), which has no load at the chip level
foreach lane {0 1 2 3} {
  bus result_lane_$lane [string map [list @L $lane] {
    title {Result bus of lane @L to the cluster unit}
    from {{lane @L} {^u_lane_@L$} {^res_(?!data\[24\])}}
    to {{cluster unit} {^u_cluster\.in_(valid|data|ghost)\[@L\]} {^D$}}
    width 56
    logic 0
    stations {9 {lane result register in lane @L} 10 {cluster unit input register}}
  }]
}

# configuration writes
# the write data reach the macro directly, the address and write enable pass the hit address
# multiplexer and the bit-mask decoder of the calibration unit. synthesis merged cal_addr[7] with
# the answer word's copy of the same address bit, ans_data[39]
foreach end {A B} {
  bus config_cal_[string tolower $end] [string map [list @E $end @e [string tolower $end]] {
    title {Configuration writes to calibration unit @E}
    from {{configuration unit} {^u_config\.(cal_(wdata|addr|write)[\[$]|ans_data\[39\])} {^Q$}}
    to {{calibration SRAM @E} {^u_cal_@e\.u_ram\.u_macro$} {^A_(DIN|ADDR|BM|WEN|REN)}}
    width 25
    logic 3
    stations {{} {calibration write register in the configuration unit} {} {calibration SRAM @E}}
  }]
}

# receive links
# nothing reads bits 9 to 0 of an end-B word after its FIFO, so FIFO B keeps no entry bits for them
foreach {end bits width} {A {[0-9]+} 48 B {([1-3][0-9]|4[0-7])} 38} {
  bus rx_[string tolower $end]_fifo [string map [list @E $end @e [string tolower $end] @N $bits @W $width] {
    title {Receiver @E to receive FIFO @E}
    from {{receiver @E} {^u_rx_@e\.wr_word\[@N\]} {^Q$}}
    to {{receive FIFO @E} {^u_fifo_@e\.entries\[} {^D$}}
    width @W
    logic 1
    stations {{} {word assembly register in receiver @E} {} {FIFO entry registers}}
  }]
}

# output path
# the top two bits of a cluster word are constant and have no register
bus cluster_queue {
  title {Cluster unit to the output queue}
  from {{cluster unit} {^u_cluster\.out_data\[} {^Q$}}
  to {{output queue} {^u_out_queue\.write_data\[([0-9]|[1-3][0-9]|4[0-5])\]} {^D$}}
  width 46
  logic 2
  stations {{} {cluster unit output register} {} {output queue write register}}
}

bus queue_tx {
  title {Output queue to the transmitter}
  from {{output queue} {^u_out_queue\.rd_word\[} {^Q$}}
  to {{transmitter} {^u_tx\.(shift_word|tx_data)\[} {^D$}}
  width 48
  logic 3
  stations {{} {output queue read register} {} {transmitter shift and byte registers}}
}
