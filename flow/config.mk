# DESIGN
export DESIGN    = harwich_sfn
# 24 lanes is the fewest that hold one frame per 75,000 cycles with two iterations
# (bench workload: 75,000 at 24, 84,280 at 16); more lanes only add cells.
export LANES    ?= 24
export BUILD_DIR = build/$(DESIGN)
export REPORTS   = $(BUILD_DIR)/reports

# KIT
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

export STDCELL_SLOW = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# OUTLINE
# RTL freeze: the routed standard-cell area of run d2, spares and antenna diodes included, filler excluded.
# The floorplan sizes the core from it at 56% utilization and 1.4:1.
export ROUTED_CELL_AREA_UM2 = 1115720

# SRAM MACROS
export MACROS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export MACRO_SLOW = $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# CONSTRAINTS
export SDC_FUNC  = constraints/func.sdc
export SDC_SHIFT = constraints/shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc

# SYNTHESIS
# Every flop maps to sg13g2_dfrbpq_1, the one with a scan twin (sg13g2_sdfrbpq_1) for the
# swap after floorplan. Scan flops, latches, delay cells and clock gates stay out of mapping.
export SYNTH_DONT_USE = sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* \
                        sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_IOPad*
export SYNTH_KEEP_NETS = tx2_sign_load load_frame_odd floor_hit floor_hit_take floor_seen_read
export SYNTH_CLOCK_PS  = 8333
# ABC maps for delay (map -B 0.9 with sizing). Its stock &nf script gave slower logic on sg13g2.
export ABC_SCRIPT      = flow/abc_delay.script
export ABC_DRIVER      = sg13g2_buf_4
export ABC_LOAD_FF     = 6
export TIEHI_CELL      = sg13g2_tiehi L_HI
export TIELO_CELL      = sg13g2_tielo L_LO
export BUFFER_CELL     = sg13g2_buf_1 A X
