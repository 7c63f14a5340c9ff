set load_netlist 1
source flow/qm_tile/load.tcl

# PARTITIONS
set ports [insts_of_master qm_port]
set central [insts_of_master qm_central]
if {[llength $ports] != 4 || [llength $central] != 1} {
  error "expected four qm_port and one qm_central instances, found [llength $ports] and [llength $central]"
}
set central [lindex $central 0]
set port_master [[lindex $ports 0] getMaster]
set central_master [$central getMaster]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set central_width [expr {[$central_master getWidth] / double($dbu)}]
set central_height [expr {[$central_master getHeight] / double($dbu)}]

# TILE OUTLINE
# Three columns with channels between them and a margin of top rows along the edges for the
# port buffers. The square side is a whole number of rows and sites.
set channel $::env(CHANNEL_WIDTH)
set edge $::env(TILE_EDGE_SPACE)
set width [expr {2 * $edge + 2 * $port_width + $central_width + 2 * $channel}]
set height [expr {2 * $edge + 2 * $port_height + $channel}]
set step 2.16
set side [expr {ceil(max($width, $height) / $step) * $step}]
# The core stands a few rows inside the die, so that rails and straps keep clear of the pins.
set inset $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $inset $inset [expr {$side - $inset}] [expr {$side - $inset}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts "tile $side x $side um, ports $port_width x $port_height, central $central_width x $central_height"

# SCAN FLOPS
# The partitions' swap serves here unchanged. The top's chains are stitched after placement.
source flow/scan_replace.tcl

source flow/qm_tile/macros.tcl
source flow/qm_tile/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source flow/qm_tile/pdn.tcl

write_db $::env(STAGE_OUTPUT)
