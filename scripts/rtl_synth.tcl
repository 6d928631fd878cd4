# First-synthesis netlist of one level for the cell count. LEVEL is corr_lane or kariba_chip, and
# at kariba_chip the lane stays a black box.
set level $::env(LEVEL)
set output $::env(SYNTH_DIR)
set lib_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Kit cells and macros
yosys read_liberty -lib $liberty
yosys read_liberty -lib $lib_root/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  yosys read_liberty -lib $lib_root/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Sources
if {$level eq "corr_lane"} {
  set sources [glob rtl/common/*.sv rtl/lane/*.sv]
  yosys read_slang --ignore-assertions {*}$sources --top corr_lane
} else {
  set sources [glob rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv]
  yosys read_slang --ignore-assertions {*}$sources --top kariba_chip --blackboxed-module corr_lane
}
yosys hierarchy -check -top $level

# Generic synthesis and mapping
yosys synth -top $level -flatten
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty -D 9775
yosys setundef -zero
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean -purge

yosys tee -o $output/stat.txt stat -liberty $liberty
yosys tee -q -o $output/stat.json stat -json -liberty $liberty
yosys write_verilog -noattr $output/$level.v
