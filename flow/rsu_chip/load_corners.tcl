# cell, pad, memory and front end views at the slow and fast corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach memory $memories {
  read_liberty -corner slow $memory_libs/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $memory_libs/${memory}_fast_1p32V_m55C.lib
}
read_liberty -corner slow $::env(CHIP_FE_VIEWS)/rsu_fe_slow.lib
read_liberty -corner fast $::env(CHIP_FE_VIEWS)/rsu_fe_fast.lib
