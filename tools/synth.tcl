# usage: gatesyn tools/synth.tcl (inputs and outputs by environment, set in tools/tools.mk)

set_thread_count $::env(THREADS)

# libraries at the slow corner, macros last
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# cells the layout cannot take: thin cells, unscannable DFFHQx4, scan flops before the swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_SL}

# Full adders are barred because their ripple chains missed the clock by 51 ps in the
# synthesis estimate, against 3 ps without them, for 16% more cells.
set_dont_use {FAx1_ASAP7*}

# registers as written, so the sign-off checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay grouped for their cell counts; logic is still optimised across them
set_keep_hierarchy -all -across

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# inner stages guide the equivalence check
synthesize -effort high -stages [file dirname $::env(NETLIST)]/stages

write_netlist -flat -paths $::env(NETLIST)
report_cell_usage
report_design_area
report_checks -path_count 5
report_wns
report_tns
