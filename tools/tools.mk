# Synthesis, layout, simulation and equivalence tools and their command lines

THREADS ?= 8
CPUS ?= 0-7
PINNED := taskset -c $(CPUS)

SYNTH := $(PINNED) gatesyn
PNR := $(PINNED) laypnr -exit
SIM := $(PINNED) poppy
EQCHECK := $(PINNED) eqcheck

# synthesis: $(1) netlist, $(2) RTL file list, $(3) SDC
define run_synthesis
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(basename $(1)).log 2>&1 || { tail -30 $(basename $(1)).log; exit 1; }
endef

# one layout stage: $(1) script, $(2) log
define run_layout
$(PNR) $(1) > $(2) 2>&1 || { grep -E 'ERROR|Error|FAIL' $(2) | tail -20; exit 1; }
endef

# simulation: $(1) file list, $(2) top, $(3) seed, $(4) log
define run_simulation
$(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# simulation with timing off, for netlists from X: $(1) file list, $(2) top, $(3) log
define run_untimed_simulation
$(SIM) sim -nospecify -f $(1) --top $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# Equivalence of a netlist with the RTL: $(1) working folder, $(2) netlist, $(3) RTL file
# list, $(4) synthesis stages. The checker refuses paths through links, so it runs in the
# real folder, and only its exit code 0 is a pass.
EQUIVALENCE_SCRIPTS := tools/eqcheck_job.py

define run_equivalence
mkdir -p $(1)
python3 tools/eqcheck_job.py --work $(1) --netlist $(2) --files $(3) --stages $(4) --threads $(THREADS) > $(1)/job.log 2>&1 || { tail -20 $(1)/job.log; exit 1; }
cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status; }
endef

# cells of each module, optimised across the module borders: $(1) report, $(2) RTL file
# list, $(3) SDC
define run_module_counts
$(SYNTH) tools/synth_modules.tcl $(1) $(2) $(3) $(THREADS) > $(basename $(1)).log 2>&1 || { tail -30 $(basename $(1)).log; exit 1; }
endef
