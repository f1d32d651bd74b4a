# Slack summary line by corner, shared by the stage scripts
proc write_slack {channel label} {
  foreach corner {slow fast} {
    puts $channel [format "%s %s setup_wns_ns %.3f setup_tns_ns %.2f hold_wns_ns %.3f hold_tns_ns %.2f" \
      $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
