# threads for every tool run, pinned so that runs side by side share the machine
THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_FLAGS := --sdc-dir /opt/signoff

# place and route
PNR := laypnr
PNR_FLAGS := -threads $(THREADS) -no_splash -exit

# equivalence
EQUIV := eqcheck

# simulation
SIM := poppy

# $(call synthesize,DESIGN,FILELIST,SDC,BLACKBOXES,BLOCK_LIBS)
synthesize = DESIGN=$(1) FILELIST=$(2) SDC=$(3) BLACKBOXES="$(4)" SYNTH_OUT=$(@D) THREADS=$(THREADS) \
  SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(5)" DONT_USE="$(DONT_USE_SYNTH)" \
  $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
  || { tail -20 $(@D)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG)
layout = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call equivalence,DESIGN,FILELIST,NETLIST,WORK)
equivalence = THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
  tclsh tools/equiv.tcl $(1) $(2) $(3) $(4)
