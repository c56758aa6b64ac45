# Parasitic coverage of a layout

# Fails through the caller's fail procedure where the SPEF read last leaves more than 2% of the
# signal nets' drivers without parasitics. A complete extraction leaves about 1% of the drivers bare
# (unloaded clock-tree dummies, tie cells, the unread input), so more means a partial or foreign SPEF.
proc check_parasitic_coverage {label spef} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail "cannot read the parasitic annotation report"
  }
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr nets
    }
  }
  puts "$label: $bare drivers without parasitics, $nets signal nets"
  if {$bare > 0.02 * $nets} {
    fail "$spef leaves $bare drivers without parasitics"
  }
}
