# Elaboration of the chip by yosys read_slang, with the kit's cells and macros as library cells
set lib_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

yosys read_liberty -lib $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
yosys read_liberty -lib $lib_root/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  yosys read_liberty -lib $lib_root/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

yosys read_slang --ignore-assertions {*}$::env(SOURCES) --top kariba_chip
yosys hierarchy -check -top kariba_chip
yosys check -assert
