# Feed points of the partitions' drop analysis, taken from the routed top: feed-sites writes
# them to FEED_DIR, and feed-sites-check fails where the committed files differ from the top

FEED_TOP := $(BUILD)/fde_top/final.odb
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
