# SETTINGS FROM THE MAKE INCLUDE
set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set sdc_file   $env(SYNTH_SDC)
set threads    $env(SYNTH_THREADS)

set_thread_count $threads

# LIBRARIES
# Standard cells come first, because the first library sets the time unit.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# Plain flops with Q, asynchronous controls and latches have no scan twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
    ICG*DC_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# DESIGN
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
foreach define $env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $top {*}$env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and values, so that the register-level proof against the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
if {$env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
