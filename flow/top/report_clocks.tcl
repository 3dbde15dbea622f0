# Top level clock report

# Report every partition tap and the registers' latency at both corners
foreach corner {slow fast} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set pin [get_pins [$inst getName]/clk]
      lassign [tap_arrival $pin $corner] early late
      puts "clocks: tap [get_full_name $pin] arrives at [format %.1f $early] to [format %.1f $late] ps at the $corner corner"
    }
  }
  report_register_latency $corner
}
report_clock_skew
report_clock_skew -include_internal_latency
