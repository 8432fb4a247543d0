# kit, srams and partition
# The LEFs come first, so that the sign-off helper of the SDC finds the SRAMs
# and the partition among the masters and leaves their clock pins out of each
# clock's mean arrival, as sign-off does. Read by sta, which has no masters, it
# counted them in: the mean of core_clk at SS fell from sign-off's 479.9 to
# 467.1 ps with the partitions' early core_clk pins, and the port-arrival
# report put the div_sync registers 36.1 ps from it, against sign-off's 23.2.
set corner $::env(MACRO_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef $::env(MACRO_LEF)] {
  read_lef $lef
}

set kit $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries {*}[lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
}
lappend libraries {*}[glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] $kit/fakeram_256x64.lib $::env(MACRO_LIBRARY)
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(MACRO_NETLIST)
link_design $::env(MACRO_DESIGN)
if {[lsort [::clock_arrival::macros]] ne {fakeram_256x64 txbf_beam}} {
  error "the SRAM and partition masters are not both blocks: [::clock_arrival::macros]"
}
