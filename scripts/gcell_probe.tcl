# Routing resource of one SRAM macro in an empty die, at an offset from the
# global router's gcell grid (6.9 um).
# Environment: MASTER, ORIENT, XO, YO (offsets in um), CRX_VIEWS (run-time LEFs).
# Prints the per-layer resource lines of the global router's report.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(CRX_VIEWS)/$::env(MASTER).lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip probe]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 1400000 1400000]
set macro [odb::dbInst_create $block [$db findMaster $::env(MASTER)] macro]
$macro setOrient $::env(ORIENT)
# lower left corner 10 and 50 gcells from the origin, plus the offset
$macro setLocation [expr {round((69 + $::env(XO)) * 1000)}] [expr {round((345 + $::env(YO)) * 1000)}]
$macro setPlacementStatus FIRM
source $platform/make_tracks.tcl
# one net far from the macro, so that the router runs
set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
set net [odb::dbNet_create $block probe_net]
foreach i {0 1} pin {A X} {
  set inst [odb::dbInst_create $block $buffer probe_$i]
  $inst setLocation [expr {1300000 - $i * 27600}] 1300160
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
}
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4
global_route -allow_congestion -verbose
