# the project's own checks of the final netlists: simulator and router calls

# Four-state simulation of a netlist with the kit's cell models, timing paths and checks off.
# The exit code goes into the log as its last line, and only a log that ends in exit 0 passes.
# $(call netlist_sim,FILELIST,TOPS,ARGUMENTS,LOG)
netlist_sim = timeout $(CHECK_SIM_SECONDS) $(SIM) sim -f $(1) $(foreach top,$(2),--top $(top)) -nospecify --seed 1 \
  --cache $(CHECKS)/sim_cache --threads $(THREADS) $(3) > $(4) 2>&1; echo "exit $$?" >> $(4)

# One timing session in the router's timer, which reads OpenROAD's Tcl.
# $(call timing_session,SCRIPT,LOG)
timing_session = timeout $(CHECK_TIMING_SECONDS) $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1; echo "exit $$?" >> $(2)
