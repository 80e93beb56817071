# ============================================================================
# finish.tcl : fill, final database, DEF and netlist
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage route
file mkdir $build/reports

# Fill every row, then the supplies of the new cells
set fill {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# Timing on extracted parasitics (the kit has one set of extraction rules)
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  > $build/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 \
  > $build/reports/final_hold.rpt
report_cell_mix

# Database before extraction patches, DEF for the stream, netlist
save_stage final
write_def     $build/final.def
write_verilog $build/final.v
