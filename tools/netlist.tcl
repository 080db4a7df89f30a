# Netlist of a placed stage

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the views and the stage
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists env(LINK_LEF)] && [file exists $env(LINK_LEF)]} {
  read_lef $env(LINK_LEF)
}
read_def $env(STAGE_DEF)

# Write it without supplies
write_verilog $env(NETLIST)
