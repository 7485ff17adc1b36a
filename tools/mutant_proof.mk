# Proofs that mutants of the RTL leave a module's outputs unchanged from reset
# make -f tools/mutant_proof.mk BUILD_DIR=build/NAME mutant-proofs
# Each mutant is a patch of one file: the text replaced and its new text. Where the RTL changes, the old text
# must be updated to the new RTL's counterpart, or the proof stops at the patch.

include flow/config.mk
include tools/tools.mk

BUILD_DIR ?= build/flow
MUTANT_DIR := $(BUILD_DIR)/mutant_proof
export MUTANT_BUDGET_S ?= 1200
export MUTANT_RTL_DIR ?= rtl

MUTANT_PROOFS := context-control fused-25 context-25 context-30 solver-30

# Control: the context with an end label added, which changes no logic, so the job itself is seen to prove
CONTROL_FILE := rtl/glm_solver_ctx.sv
CONTROL_OLD := endmodule
CONTROL_NEW := endmodule : glm_solver_ctx

# Mutant 25: the fused unit's underflow word gets mantissa bit 7
MUTANT_25_FILE := rtl/glm_fp_fused.sv
MUTANT_25_OLD := round_product = {sign, 31'd0};
MUTANT_25_NEW := round_product = {sign, 31'h0000_0080};

# Mutant 30: set 2's compare inverted where the reciprocal operand reads r3's source
MUTANT_30_FILE := rtl/glm_solver_ctx.sv
MUTANT_30_OLD := if (RECIP_DESTINATIONS[r] && recip_select_set == SET_BITS'(s) && recip_source == 5'(r)) begin
MUTANT_30_NEW := if (RECIP_DESTINATIONS[r] && ((s == 2 && r == int'(REG_C33_D3_R3)) \
  ? recip_select_set != SET_BITS'(s) : recip_select_set == SET_BITS'(s)) && recip_source == 5'(r)) begin

# The same in context 1 alone, as the sign-off draw places it, proved in the solver, which loads a set only when
# it is free and one window at a time
SOLVER_30_FILE := rtl/glm_solver_ctx.sv
SOLVER_30_OLD := parameter int WINDOWS = 3,
SOLVER_30_NEW := parameter int WINDOWS = 3, parameter bit MUTATED = 1'b0,
SOLVER_30_OLD_2 := $(MUTANT_30_OLD)
SOLVER_30_NEW_2 := if (RECIP_DESTINATIONS[r] && ((MUTATED && s == 2 && r == int'(REG_C33_D3_R3)) \
  ? recip_select_set != SET_BITS'(s) : recip_select_set == SET_BITS'(s)) && recip_source == 5'(r)) begin
SOLVER_30_FILE_3 := rtl/glm_solver.sv
SOLVER_30_OLD_3 := ) u_context (
SOLVER_30_NEW_3 := , .MUTATED (c == 1)) u_context (

# In a context, test_enable opens every word's clock gate, so that each word takes its write value in every
# cycle. That is scan shift, where scan_en is high, and the proofs of the context hold it low.
CONTEXT_CONSTANTS := {test_enable: 0}

# Make passes the texts in the environment, so that their quotes and braces reach the script as they are.
PROVE = tools/mutant_proof.sh $(MUTANT_DIR)/$(1) $(2) "$$MUTANT_FILE" "$$MUTANT_OLD" "$$MUTANT_NEW" \
  $${MUTANT_FILE_2:+"$$MUTANT_FILE_2" "$$MUTANT_OLD_2" "$$MUTANT_NEW_2"} \
  $${MUTANT_FILE_3:+"$$MUTANT_FILE_3" "$$MUTANT_OLD_3" "$$MUTANT_NEW_3"}

.PHONY: mutant-proofs $(addprefix mutant-,$(MUTANT_PROOFS))
mutant-proofs:
	status=0; for proof in $(MUTANT_PROOFS); do $(MAKE) -f tools/mutant_proof.mk mutant-$$proof || status=1; done; \
	  exit $$status

mutant-fused-25 mutant-context-25: export MUTANT_FILE = $(MUTANT_25_FILE)
mutant-fused-25 mutant-context-25: export MUTANT_OLD = $(MUTANT_25_OLD)
mutant-fused-25 mutant-context-25: export MUTANT_NEW = $(MUTANT_25_NEW)
mutant-context-30: export MUTANT_FILE = $(MUTANT_30_FILE)
mutant-context-30: export MUTANT_OLD = $(MUTANT_30_OLD)
mutant-context-30: export MUTANT_NEW = $(MUTANT_30_NEW)
mutant-context-control: export MUTANT_FILE = $(CONTROL_FILE)
mutant-context-control: export MUTANT_OLD = $(CONTROL_OLD)
mutant-context-control: export MUTANT_NEW = $(CONTROL_NEW)
mutant-solver-30: export MUTANT_FILE = $(SOLVER_30_FILE)
mutant-solver-30: export MUTANT_OLD = $(SOLVER_30_OLD)
mutant-solver-30: export MUTANT_NEW = $(SOLVER_30_NEW)
mutant-solver-30: export MUTANT_FILE_2 = $(SOLVER_30_FILE)
mutant-solver-30: export MUTANT_OLD_2 = $(SOLVER_30_OLD_2)
mutant-solver-30: export MUTANT_NEW_2 = $(SOLVER_30_NEW_2)
mutant-solver-30: export MUTANT_FILE_3 = $(SOLVER_30_FILE_3)
mutant-solver-30: export MUTANT_OLD_3 = $(SOLVER_30_OLD_3)
mutant-solver-30: export MUTANT_NEW_3 = $(SOLVER_30_NEW_3)
mutant-context-control mutant-context-25 mutant-context-30 mutant-solver-30: \
  export MUTANT_CONSTANTS = $(CONTEXT_CONSTANTS)

mutant-context-control:
	$(call PROVE,context-control,glm_solver_ctx)
mutant-fused-25:
	$(call PROVE,fused-25,glm_fp_fused)
mutant-context-25:
	$(call PROVE,context-25,glm_solver_ctx)
mutant-context-30:
	$(call PROVE,context-30,glm_solver_ctx)
mutant-solver-30:
	$(call PROVE,solver-30,glm_solver)
