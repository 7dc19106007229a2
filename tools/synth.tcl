# libraries, technology LEF and the platform folder come from tools/tools.mk
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# slow corner, cells first: the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)

# pads only where the top instantiates them; one flop kind, so the scan swap has a twin for every flop
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers pair by name with the RTL for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the flow buffers no ports, since pads drive and take every top-level net
set_layout_estimate -no_port_buffers

read_rtl -top nandseq -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# the scan placeholders drive nothing until the chains are stitched, and the test-mode selections
# and the EXTEST isolation stay single cells for case analysis
set_dont_touch [get_cells {u_scan_in* u_scan_out*}]
set_dont_touch [get_cells {*u_test_select* *u_isolate*}]

# nets that the constraints set by case analysis keep their names and their true polarity
set_dont_touch [get_nets {extest bsr_capture u_core.u_mbist.g_collar[*].enable}]

# extest and bsr_capture are 0 in the functional modes, but their case analysis names gates that
# are not built yet: a 1 in bit 3 of the instruction register rules out EXTEST and SAMPLE in its place
set_case_analysis 1 [get_pins {u_tap.ir[3]*/Q}]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist $out_dir/nandseq.v

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -group_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
