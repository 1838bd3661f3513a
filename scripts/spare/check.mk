PYTHON_EXE ?= python3
SPARE_CHECK := scripts/spare/check_spares.py
SPARE_CHECK_MIX ?= flow/spare/cluster.txt
SPARE_CHECK_DISTANCE ?= 100
SPARE_CHECK_RUN = $(PYTHON_EXE) $(SPARE_CHECK) --lef $(SPARE_CHECK_LEFS) --cluster $(SPARE_CHECK_MIX) \
  --distance $(SPARE_CHECK_DISTANCE)
SPARE_CHECK_COUNT = sed -n 's/^spare check: \([0-9]*\) clusters .*/\1/p'

# The DEF must pass as it is, and fail on distance alone once one cluster is taken out. Clusters are
# removed in turn until one leaves a cell out of reach, because a cell in reach of two stays covered.
.PHONY: spare-check-self-test
spare-check-self-test:
	$(if $(and $(SPARE_CHECK_DEF),$(SPARE_CHECK_LEFS),$(SPARE_CHECK_DIR)),,$(error SPARE_CHECK_DEF, SPARE_CHECK_LEFS and SPARE_CHECK_DIR must be set))
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK_RUN) $(SPARE_CHECK_DEF) --list $(SPARE_CHECK_DIR)/spares.txt > $(SPARE_CHECK_DIR)/original.log \
	  || { cat $(SPARE_CHECK_DIR)/original.log; exit 1; }
	cat $(SPARE_CHECK_DIR)/original.log
	tail -n 1 $(SPARE_CHECK_DIR)/original.log | grep -qx 'spare check: PASS'
	@original=$$($(SPARE_CHECK_COUNT) $(SPARE_CHECK_DIR)/original.log); \
	for cluster in $$(awk 'NR > 1 && !seen[$$3]++ { print $$3 }' $(SPARE_CHECK_DIR)/spares.txt); do \
	  log=$(SPARE_CHECK_DIR)/without_$$cluster.log; \
	  $(PYTHON_EXE) $(SPARE_CHECK) $(SPARE_CHECK_DEF) --remove $$cluster $(SPARE_CHECK_DIR)/without.def > $$log || exit 1; \
	  if $(SPARE_CHECK_RUN) $(SPARE_CHECK_DIR)/without.def >> $$log; then rm -f $$log; continue; fi; \
	  if [ "$$($(SPARE_CHECK_COUNT) $$log)" = "$$((original - 1))" ] \
	      && tail -n 1 $$log | grep -q '^spare check: FAIL' && grep -q '^distance: ' $$log \
	      && ! grep -v '^spare check: \|^distance: ' $$log | grep -q .; then \
	    echo "spare-check-self-test: without $$cluster, $$(grep -m 1 '^distance: ' $$log)"; \
	    exit 0; \
	  fi; \
	  echo "spare-check-self-test: without $$cluster the check does not fail on distance alone"; \
	  cat $$log; \
	  exit 1; \
	done; \
	echo "spare-check-self-test: no cluster taken out leaves a cell farther than $(SPARE_CHECK_DISTANCE) um"; \
	exit 1
