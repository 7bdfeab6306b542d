# Top synthesis

yosys -import
source flow/top/config.tcl
source flow/lib/asap7.tcl
source flow/lib/synth.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/synth/reports

# Read cells
set rvt_files [asap7_liberty slow RVT $build/lib]
foreach file $rvt_files {
    read_liberty -lib $file
}

# Read the tile and the SRAM as black boxes from their Liberty
read_liberty -lib $::env(FLOW_TILE_LIB)
read_liberty -lib $asap7_dir/lib/NLDM/$sram_master.lib

# Read RTL
foreach file $::env(FLOW_RTL) {
    read_verilog -sv $file
}
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten -run :fine
# Skip the generic ABC pass, which folds wide adders into ripple chains of majority gates.
synth -top $design -flatten -run fine:check -noabc
opt -purge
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
opt
setundef -zero

# Map logic
set constraints $build/synth/abc.constr
synth_abc_constraints $constraints BUFx2_ASAP7_75t_R 3.898
synth_map_logic [list $design] $rvt_files $asap7_dont_use $synth_period $constraints $synth_abc_script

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
tee -q -o $build/synth/reports/stat.txt stat -top $design
