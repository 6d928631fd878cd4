# Quick synthesis of lms_engine alone (LMS_LANES lanes) to the slow corner, with the chip flow's adder and ABC choices
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set output $::env(LMS_SYNTH_DIR)

yosys read_liberty -lib $liberty
yosys read_slang rtl/top/lms_engine.sv rtl/top/lms_datapath.sv rtl/common/clock_gate.sv --top lms_engine -G LANES=$::env(LMS_LANES)
yosys hierarchy -check -top lms_engine

yosys synth -top lms_engine -flatten -booth -run :fine
yosys techmap -map +/techmap.v -map +/choices/han-carlson.v
yosys synth -top lms_engine -run fine:

yosys dfflibmap -liberty $liberty
yosys abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty -D 9775
yosys setundef -zero
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean -purge

yosys tee -o $output/stat.txt stat -liberty $liberty
yosys write_verilog -noattr $output/lms_engine.v
