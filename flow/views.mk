# Kit views of the cells and macros

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist \
         RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_1P_256x32_c2_bm_bist \
         RM_IHPSG13_2P_1024x32_c2_bm_bist \
         RM_IHPSG13_2P_256x16_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
MACRO_GDS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

# Slow corner for setup, fast corner for hold
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Typical corner for the hand-off timing views
TYP_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
