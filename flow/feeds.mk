# Feed points of the partitions' drop analysis, taken from the routed top: feed-sites writes
# them to FEED_DIR, and feed-sites-check fails where the committed files differ from the top

FEED_TOP := $(call final_dir,fde_top)/final.odb
FEED_DIR := signoff
FEED_CHECK_DIR := $(BUILD)/feeds
FEED_FILES = $(foreach p,$(PARTITIONS),$(1)/$(p).feeds.toml)

# $(call feed_sites_run,OUT_DIR)
feed_sites_run = mkdir -p $(1) && LEVEL=fde_top IN=$(FEED_TOP) OUT_DIR=$(1) \
  $(call pnr_run,flow/feed_sites.tcl,$(1)/feed_sites.log) | grep -E '^(FAIL|fde_)'

feed-sites: $(FEED_TOP)
	@rm -rf $(FEED_CHECK_DIR)/written
	@$(call feed_sites_run,$(FEED_CHECK_DIR)/written)
	cp $(call FEED_FILES,$(FEED_CHECK_DIR)/written) $(FEED_DIR)/

feed-sites-check: $(FEED_TOP)
	@rm -rf $(FEED_CHECK_DIR)/check
	@$(call feed_sites_run,$(FEED_CHECK_DIR)/check)
	@status=0; \
	for file in $(call FEED_FILES,$(FEED_CHECK_DIR)/check); do \
	  committed=$(FEED_DIR)/$$(basename $$file); \
	  if [ ! -f $$committed ]; then \
	    echo "FAIL feed sites: $$committed is missing"; status=1; \
	  elif ! diff -q $$committed $$file > /dev/null; then \
	    echo "FAIL feed sites: $$committed differs from the routed top ($$(diff $$committed $$file | grep -c '^[<>]') lines), run make feed-sites"; \
	    status=1; \
	  else \
	    echo "PASS feed sites: $$committed"; \
	  fi; \
	done; \
	exit $$status

.PHONY: feed-sites feed-sites-check

# The check must fail on a committed file with one site moved
feed-sites-check-fault: $(FEED_TOP)
	@rm -rf $(FEED_CHECK_DIR)/fault
	@mkdir -p $(FEED_CHECK_DIR)/fault/committed
	@cp $(call FEED_FILES,$(FEED_DIR)) $(FEED_CHECK_DIR)/fault/committed/
	@sed -i '0,/\["M6", /s/\["M6", \([0-9]*\)\./["M6", 1\1./' $(FEED_CHECK_DIR)/fault/committed/fde_beam.feeds.toml
	@if $(MAKE) --no-print-directory $(addprefix -o ,$(FEED_TOP)) feed-sites-check FEED_DIR=$(FEED_CHECK_DIR)/fault/committed \
	    FEED_CHECK_DIR=$(FEED_CHECK_DIR)/fault > $(FEED_CHECK_DIR)/fault.log 2>&1; then \
	  echo "FAIL fault moved site: the check passed"; exit 1; \
	else \
	  echo "fault moved site caught: $$(grep -m1 '^FAIL' $(FEED_CHECK_DIR)/fault.log)"; \
	fi

.PHONY: feed-sites-check-fault
