# DEF beside the databases of the tree and routing stages, which the project's
# checks read in the open tools. The flow itself writes the final stage's.
.PHONY: stage-defs

stage-defs:
	for odb in $(QUAD_RESULTS)/4_cts.odb $(QUAD_RESULTS)/5_1_grt.odb $(QUAD_RESULTS)/5_route.odb \
		$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_route.odb; do \
		def=$${odb%.odb}.def; \
		if [ -f $$odb ] && { [ ! -f $$def ] || [ $$odb -nt $$def ]; }; then \
			STAGE_ODB=$$odb STAGE_DEF=$$def $(LAYPNR) -no_init -threads 4 -exit \
				$(LAYOUT_ROOT)/flow/scripts/stage_def.tcl > $${odb%.odb}.def.log 2>&1 || exit 1; \
		fi; \
	done
