# Unplaced synthesis of one BCH module onto the ASAP7 RVT cells, SS corner
set top $::env(TOP)
set out $::env(OUT)
set libs [lsort [glob $::env(LIB_DIR)/*.lib]]

foreach lib $libs {
    yosys read_liberty -lib $lib
}

set parameters {}
if {$::env(LOCATOR_WIDTH) ne ""} {
    set parameters [list -G LOCATOR_WIDTH=$::env(LOCATOR_WIDTH)]
}
yosys read_slang {*}[split $::env(RTL)] {*}$parameters --top $top

# Same cells left out as in the ORFS ASAP7 platform
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
    lappend dont_use -dont_use $pattern
}

yosys synth -flatten -top $top
yosys dfflibmap -liberty $::env(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use

# Mapping, buffering and sizing with the ORFS speed script and its ASAP7 driver and load
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

set abc_options [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/abc.constr -D 943]
foreach lib $libs {
    lappend abc_options -liberty $lib
}
yosys abc {*}$abc_options {*}$dont_use

yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys opt_clean -purge

set stat_options {}
foreach lib $libs {
    lappend stat_options -liberty $lib
}
yosys tee -o $out/stat.txt stat {*}$stat_options
yosys write_verilog -noattr -noexpr $out/netlist.v
