# Synthesis of one level at the slow corner, with its settings given as key=value words

foreach word $argv {
    regexp {^([a-z]+)=(.*)$} $word -> key value
    set option($key) $value
}
set top $option(top)
set out $option(out)

set_thread_count $option(threads)

# Libraries
# Scan flops are swapped in after the floorplan, and the clock gates come only from the RTL's wrapper.
read_liberty -dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} {*}$option(libs)
read_lef {*}$option(lefs)

# Sources
set boxes {}
foreach box $option(blackboxes) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$option(files)
set_reset_inputs $option(resets)

# Registers as written
# The register-level RTL check of sign-off pairs registers by name, so none may be merged or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules of the top
# Each module keeps its RTL ports and is built in place, so that no cell, tie or buffer serves two modules.
# The top's fences claim cells by module name.
if {[llength $option(blackboxes)]} {
    set_keep_hierarchy -all -in_place
}

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $option(sdc)

# Mapping effort: medium unless a level's make gives another
set effort medium
if {[info exists option(effort)]} {
    set effort $option(effort)
}
synthesize -effort $effort -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv

write_netlist $out/$top.v
