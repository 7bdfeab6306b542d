# Tile synthesis

yosys -import
source flow/tile/config.tcl
source flow/lib/asap7.tcl
source flow/lib/synth.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/synth/reports

# Read cells
set rvt_files [asap7_liberty slow RVT $build/lib]
set lvt_files [asap7_liberty slow LVT $build/lib]
foreach file [concat $rvt_files $lvt_files] {
    read_liberty -lib $file
}

# Read RTL
foreach file $::env(FLOW_RTL) {
    read_verilog -sv $file
}
hierarchy -check -top $design

# Drop assertions
chformal -remove
delete t:\$print

# Generic synthesis
# Carries go through a Kogge-Stone tree, since the default ripple chain survives ABC in wide accumulators.
# Skip the generic ABC pass, which folds the prefix adders back into ripple chains of majority gates.
synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Refuse latches
select -assert-none t:\$dlatch* t:\$_DLATCH*

# Name each flop after its register
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops
set seq_rvt [lsearch -inline $rvt_files *SEQ*]
set dont_use {}
foreach pattern $synth_flop_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_rvt {*}$dont_use
select -assert-none t:DFF* t:$synth_flop_cell %d
opt
setundef -zero

# Map logic by module
set lvt_modules {}
set rvt_modules {}
foreach {module source} [synth_modules] {
    if {$source in $synth_lvt_modules} {
        lappend lvt_modules $module
    } else {
        lappend rvt_modules $module
    }
}

# Load each ABC output with four BUFx2 inputs, 3.898 fF
set constraints $build/synth/abc.constr
synth_abc_constraints $constraints BUFx2_ASAP7_75t_R 3.898
synth_map_logic $lvt_modules $lvt_files $asap7_dont_use $synth_period $constraints $synth_abc_script
synth_map_logic $rvt_modules $rvt_files $asap7_dont_use $synth_period $constraints $synth_abc_script

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
synth_check_mapped

# Write netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $build/synth/$design.v
tee -q -o $build/synth/reports/check.txt check
tee -q -o $build/synth/reports/stat.json stat -json -top $design
