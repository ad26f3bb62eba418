# ============================================================================
# eco_route_attempts.mk : ECO routing with retries after DRT-1231 (retired)
# ============================================================================
# The ECO routing rule of the Makefile of commit 5da57fe, taken out as it
# stood there. It runs flow/retired/eco_route_round.tcl and
# flow/retired/eco_access.tcl of the same commit. It is included by no
# makefile and runs in neither the build nor CI.

# An ECO routing stage runs up to three times. After an attempt that
# stopped with DRT-1231, the pin that its log names is listed for the next
# attempt, which takes that pin's net's wires off (flow/eco_access.tcl).
define eco_route_attempts
	for attempt in 1 2 3; do \
	    $(ORFS_CORNERS) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(1) $(3) && exit 0; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOGS)/$(1).log); \
	    test -n "$$pin" || exit 1; \
	    echo "$$pin" >> $(RESULTS)/$(1)_access.txt; \
	done; \
	exit 1
endef

$(STAMPS)/ecoroute.done: $(STAMPS)/ecoroute.key $(STAMPS)/eco.done
	rm -f $@ $(RESULTS)/5_5_eco_route.odb $(RESULTS)/5_5_eco_route.sdc $(RESULTS)/5_5_eco_route_access.txt
	$(call eco_route_attempts,5_5_eco_route,flow/eco_route_round.tcl,KSCH_ECO_IN=5_4_eco_repaired KSCH_ECO_OUT=5_5_eco_route)
	test -s $(RESULTS)/5_5_eco_route.odb
	test -s $(RESULTS)/5_5_eco_route.sdc
	cp $(RESULTS)/5_5_eco_route.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_eco_route.sdc $(RESULTS)/5_route.sdc
	touch $@
