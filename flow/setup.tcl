# -----------------------------------------------------------------------------
# setup.tcl  Libraries, corners and parasitics for every OpenROAD stage
# -----------------------------------------------------------------------------
set top       $::env(FLOW_TOP)
set out       $::env(FLOW_OUT)
set views     $::env(FLOW_VIEWS)
set platform  $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram      sky130_sram_1kbyte_1rw1r_32x256_8

set_thread_count $::env(FLOW_THREADS)

# Corners
# The SRAM has a typical view only, so that view stands in both corners.
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $views/${sram}_TT_1p8V_25C.lib
read_liberty -corner fast $views/${sram}_TT_1p8V_25C.lib

# Cells kept out of repair
set dont_use_cells {*lpflow* *probe* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd1_1}

# Stage database and its DEF for the picture
proc checkpoint {stage} {
    global out
    write_db $out/$stage.odb
    write_def $out/$stage.def
}
