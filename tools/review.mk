# Review runs: the lane's loop and memory paths timed on its placed and routed databases

REVIEW_DIR ?= $(CURDIR)/build/review
REVIEW_THREADS = 2
review_lane = $(call layout_results,pimc_lane)

# The flow's environment gives the corners' Liberty lists; nothing is written under the flow's folders
review_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pimc_lane/config.mk \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(REVIEW_THREADS) \
  WORK_HOME=$(REVIEW_DIR) \
  RESULTS_DIR=$(REVIEW_DIR)/results \
  LOG_DIR=$(REVIEW_DIR)/logs \
  REPORTS_DIR=$(REVIEW_DIR)/reports \
  OBJECTS_DIR=$(REVIEW_DIR)/objects \
  REVIEW_SDC=$(CURDIR)/constraints/pimc_lane.func.sdc \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/review_timing.tcl

.PHONY: review-timing-lane review-timing-lane-placed review-timing-lane-routed
review-timing-lane: review-timing-lane-placed review-timing-lane-routed

review-timing-lane-placed:
	$(review_flow) RUN_LOG_NAME_STEM=review_placed REVIEW_STAGE=placed \
	  REVIEW_DB=$(review_lane)/3_place.odb REVIEW_SPEF=

review-timing-lane-routed:
	$(review_flow) RUN_LOG_NAME_STEM=review_routed REVIEW_STAGE=routed \
	  REVIEW_DB=$(review_lane)/6_final.odb REVIEW_SPEF=$(review_lane)/6_final.spef
