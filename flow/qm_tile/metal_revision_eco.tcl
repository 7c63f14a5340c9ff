# METAL REVISION CHANGE
# Each bit of METAL_REVISION that differs from the layout moves its net to the other tie of its
# pair, and only those nets are routed again, so that every cell stays where it was.
set revision [expr {$::env(METAL_REVISION)}]
if {$revision < 0 || $revision > 255} {
  error "metal revision: $::env(METAL_REVISION) does not fit in eight bits"
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal revision: [$inst getName] has no output"
}

set moved {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [$block findNet metal_revision_${bit}_net]
  set pair [list [$block findInst metal_revision_$bit] [$block findInst metal_revision_${bit}_opposite]]
  if {$net eq "NULL" || "NULL" in $pair} {
    error "metal revision: the net or a tie of bit $bit is missing"
  }
  set driver ""
  set spare ""
  foreach inst $pair {
    if {[[tie_output $inst] getNet] eq $net} {
      set driver $inst
    } else {
      set spare $inst
    }
  }
  if {$driver eq "" || $spare eq ""} {
    error "metal revision: bit $bit is not driven by exactly one tie of its pair"
  }
  set value [string match TIEHI* [[$driver getMaster] getName]]
  if {$value == (($revision >> $bit) & 1)} continue

  # The pair and the net are under dont_touch, which bars the move, so it is lifted around it.
  foreach object [concat $pair [list $net]] {
    $object setDoNotTouch 0
  }
  [tie_output $driver] disconnect
  [tie_output $spare] connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach object [concat $pair [list $net]] {
    $object setDoNotTouch 1
  }
  lappend moved $bit
}
puts [format "metal revision: 0x%02x, bits moved: %s" $revision [expr {[llength $moved] ? $moved : "none"}]]

# ROUTE THE MOVED NETS
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
