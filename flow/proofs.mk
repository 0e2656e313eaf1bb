# Proofs for the mutants that survive the bench, on copies of their modules
# that tests/proofs/mutants.py writes from rtl/. Every good run has a run on
# a change that shows, which must fail, so that a model or script that can
# prove nothing is seen. A timeout, a crash or a log without its line fails.
PROOFS_OUT ?= build/proofs
PROOF_TIMEOUT ?= 300

mutated := $(addprefix $(PROOFS_OUT)/,$(addsuffix .v,seq_105 seq_105_bad seq_107 seq_107_bad \
  ctrl_result ctrl_result_bad ctrl_residual ctrl_residual_bad))

$(PROOFS_OUT)/%.v: tests/proofs/mutants.py rtl/are_sequencer.v rtl/are_tile_ctrl.v
	@mkdir -p $(@D)
	python3 tests/proofs/mutants.py $* rtl $@

# sequencer copies against the RTL, by equivalence
sequencer_proofs := seq_105 seq_105_bad seq_107 seq_107_bad
$(addprefix mutant-proof-,$(sequencer_proofs)): script = read_verilog rtl/are_sequencer.v $(PROOFS_OUT)/$*.v; \
  prep; async2sync; equiv_make are_sequencer are_sequencer_mutant equiv; hierarchy -top equiv; \
  equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert

mutant-proof-seq_105 mutant-proof-seq_107: expect = pass
mutant-proof-seq_105 mutant-proof-seq_107: line = ^ *Of those cells 1457 are proven and 0 are unproven\.$$
mutant-proof-seq_105_bad mutant-proof-seq_107_bad: expect = fail
mutant-proof-seq_105_bad: line = ^ *Unproven .*g_slot\[60\]\.age_gold \[1\]
mutant-proof-seq_107_bad: line = ^ *Unproven .*g_slot\[107\]\.age_gold \[3\]

# control copies in the model of the top's paths from lane 0, by SAT
# induction, ending at the given induction length
control_proofs := result_top result_top_bad result_tile_ports result_tile_long \
  residual_top residual_top_bad residual_tile_ports
$(addprefix mutant-proof-,$(control_proofs)): script = read_verilog -sv -formal $(addprefix -D,$(defines)) \
  tests/proofs/top_paths.sv rtl/are_tile_ctrl.v $(PROOFS_OUT)/$(mutant).v; \
  prep -top top_paths; flatten; chformal -lower; opt -fast; \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 40 -show core_reset -verify
$(addprefix mutant-proof-,$(control_proofs)): line = $(if $(filter pass,$(expect)),^Induction step proven: SUCCESS!$$,model found for base case: FAIL!$$)

mutant-proof-result_top: mutant = ctrl_result
mutant-proof-result_top: defines = RESULT
mutant-proof-result_top: expect = pass
mutant-proof-result_top: length = 12

mutant-proof-result_top_bad: mutant = ctrl_result_bad
mutant-proof-result_top_bad: defines = RESULT
mutant-proof-result_top_bad: expect = fail
mutant-proof-result_top_bad: length = 13

# lane 0's result after a one-cycle reset, and after resets of two or more
mutant-proof-result_tile_ports: mutant = ctrl_result
mutant-proof-result_tile_ports: defines = TILE_PORTS
mutant-proof-result_tile_ports: expect = fail
mutant-proof-result_tile_ports: length = 13

mutant-proof-result_tile_long: mutant = ctrl_result
mutant-proof-result_tile_long: defines = TILE_PORTS LONG_RESET
mutant-proof-result_tile_long: expect = pass
mutant-proof-result_tile_long: length = 8

mutant-proof-residual_top: mutant = ctrl_residual
mutant-proof-residual_top: defines = RESIDUAL
mutant-proof-residual_top: expect = pass
mutant-proof-residual_top: length = 12

mutant-proof-residual_top_bad: mutant = ctrl_residual_bad
mutant-proof-residual_top_bad: defines = RESIDUAL
mutant-proof-residual_top_bad: expect = fail
mutant-proof-residual_top_bad: length = 13

# survivor 99 does show at the tile's rsd_wdata
mutant-proof-residual_tile_ports: mutant = ctrl_residual
mutant-proof-residual_tile_ports: defines = TILE_PORTS LONG_RESET
mutant-proof-residual_tile_ports: expect = fail
mutant-proof-residual_tile_ports: length = 14

proofs := $(sequencer_proofs) $(control_proofs)

mutant-proofs: $(addprefix mutant-proof-,$(proofs))
	@echo "mutant-proofs: PASS, $(words $(proofs)) runs as expected"
.PHONY: mutant-proofs $(addprefix mutant-proof-,$(proofs))

# run, then the exit status, the line and the induction length
$(addprefix mutant-proof-,$(proofs)): mutant-proof-%: $(mutated) tests/proofs/top_paths.sv
	@log=$(PROOFS_OUT)/$*.log; status=0; \
	  timeout $(PROOF_TIMEOUT) $(YOSYS) -p '$(script)' > $$log 2>&1 || status=$$?; \
	  if [ $$status = 124 ]; then \
	    echo "mutant-proofs: FAIL $*, timed out after $(PROOF_TIMEOUT) s, see $$log"; exit 1; fi; \
	  case $(expect):$$status in pass:0|fail:1) ;; *) \
	    echo "mutant-proofs: FAIL $*, yosys exit status $$status where the run must $(expect), see $$log"; exit 1;; esac; \
	  found=$$(grep -m 1 -E -- '$(line)' $$log | sed -e 's/^ *//' -e 's/^\(Unproven [$$]equiv\) [^ ]* /\1 /'); \
	  if [ -z "$$found" ]; then \
	    echo "mutant-proofs: FAIL $*, no line '$(line)' in $$log"; exit 1; fi; \
	  if [ -n "$(length)" ]; then \
	    reached=$$(grep -o 'Trying induction with length [0-9]*' $$log | tail -1 | grep -o '[0-9]*$$'); \
	    if [ "$$reached" != "$(length)" ]; then \
	      echo "mutant-proofs: FAIL $*, ended at induction length $${reached:-none}, not $(length), see $$log"; exit 1; fi; \
	    found="$$found ($(if $(filter pass,$(expect)),induction length,counterexample of) $$reached$(if $(filter fail,$(expect)), steps))"; fi; \
	  echo "mutant-proofs: $* $(if $(filter pass,$(expect)),passes,fails) as expected: $$found"
