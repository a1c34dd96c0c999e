# Branch partition sources and synthesis

export DESIGN_NAME = pimc_branch
export DESIGN_NICKNAME = pimc_branch
export PLATFORM = asap7

PLATFORM_PATH = $(FLOW_HOME)/platforms/asap7

# Sources
export VERILOG_FILES = $(shell python3 flow/common/design_files.py designs/pimc_branch.json)
export SDC_FILE = flow/branch/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_PATH)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_PATH)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Setup is repaired at SS and hold at FF. The SRAM has a typical view only, which stands in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis
export SYNTH_SCRIPT = flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -booth
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_ABC_DONT_USE =
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE
export SYNTH_CLOCK_GATE_MIN = 4
# Register names for the comparison with the RTL: map the memories before the coarse passes,
# keep the read-group register in its RTL encoding, and keep the sign copies of the port registers
# and the operand and select copies that split the fanout of the multipliers.
export SYNTH_EARLY_MEMORY_MAP = 1
export SYNTH_FSM_NONE = u_branch_registers.reply_group
export SYNTH_KEEP_REGISTERS = u_branch_ports.reg_rdata u_branch_ports.div_num u_branch_ports.div_den \
  u_adaptation.u_cg_engine.div_num u_adaptation.u_cg_engine.div_den \
  u_pim_fir.x_i u_pim_fir.x_q u_pim_fir.x_i_cross u_pim_fir.x_q_cross \
  u_adaptation.u_mac_array.g_cell*.u_mac_cell.operand_a_i u_adaptation.u_mac_array.g_cell*.u_mac_cell.operand_a_q \
  u_adaptation.u_mac_array.g_cell*.u_mac_cell.operand_a_i_cross u_adaptation.u_mac_array.g_cell*.u_mac_cell.operand_a_q_cross \
  u_basis_generator.stage_valid u_basis_generator.square_select u_basis_generator.power_select \
  u_basis_generator.partner_select u_basis_generator.fourth_select
