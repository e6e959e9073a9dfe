KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# the macro views come from the PDK, because the flow's copies of the
# single-port Liberty give the read data pins a max_capacitance of "6.4e-14"
# (farads in a picofarad library), which stops repair_design with RSZ-0169
KIT_MACROS := \
  RM_IHPSG13_1P_2048x64_c2_bm_bist \
  RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_MACRO_LEFS := $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/lef/$(macro).lef)
KIT_MACRO_SLOW_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_MACRO_FAST_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_CELL_SLOW_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_FAST_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
