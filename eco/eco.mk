# Patched source copies of the ECO revisions
ECO_BUILD := build/eco
ECO_REVISIONS := eco1 eco2 eco
ECO_CHANGES_eco1 := eco1
ECO_CHANGES_eco2 := eco2
ECO_CHANGES_eco := eco1 eco2
ECO_SOURCES := rtl tb model sim constraints design.json

.PHONY: eco-sources eco-digests

eco-sources: $(ECO_REVISIONS:%=$(ECO_BUILD)/%/src.done)

# Each revision's digest covers its sources and patches. It is rewritten only
# when its content changes, so a new date alone rebuilds nothing.
eco-digests:
	@mkdir -p $(ECO_REVISIONS:%=$(ECO_BUILD)/%)
	@for revision in $(ECO_REVISIONS); do \
	  case $$revision in eco1) changes="$(ECO_CHANGES_eco1)";; eco2) changes="$(ECO_CHANGES_eco2)";; *) changes="$(ECO_CHANGES_eco)";; esac; \
	  digest=$(ECO_BUILD)/$$revision/inputs.sha256; \
	  { find $(ECO_SOURCES) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; \
	    for change in $$changes; do sha256sum eco/$$change/rtl.patch; \
	      if [ -f eco/$$change/bench.patch ]; then sha256sum eco/$$change/bench.patch; fi; done; } > $$digest.new || exit 1; \
	  if cmp -s $$digest.new $$digest; then rm $$digest.new; else mv $$digest.new $$digest; fi; \
	done

$(ECO_REVISIONS:%=$(ECO_BUILD)/%/inputs.sha256): eco-digests ;

# A patch must apply without fuzz or rejects. A failed revision keeps no src.done,
# so the next run starts it again from a fresh copy.
$(ECO_BUILD)/%/src.done: $(ECO_BUILD)/%/inputs.sha256
	rm -rf $(ECO_BUILD)/$*/src $@
	mkdir -p $(ECO_BUILD)/$*/src
	cp -r $(ECO_SOURCES) $(ECO_BUILD)/$*/src/
	set -e; for change in $(ECO_CHANGES_$*); do \
	  for part in rtl bench; do \
	    if [ $$part = rtl ] || [ -f eco/$$change/$$part.patch ]; then \
	      echo "$*: eco/$$change/$$part.patch"; \
	      patch -d $(ECO_BUILD)/$*/src -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	        -i $(CURDIR)/eco/$$change/$$part.patch; \
	    fi; \
	  done; \
	done
	touch $@

# Generic synthesis of the changed partitions in the base and every revision,
# one yosys at a time, and a table of cells and flops
ECO_LEVELS := acs_bank acs_order

.PHONY: eco-synth

eco-synth: eco-sources
	@mkdir -p $(ECO_BUILD)/base
	@for revision in base $(ECO_REVISIONS); do \
	  root=$(ECO_BUILD)/$$revision/src; if [ $$revision = base ]; then root=$(CURDIR); fi; \
	  mkdir -p $(ECO_BUILD)/$$revision/synth; \
	  for level in $(ECO_LEVELS); do \
	    echo "yosys: $$revision $$level"; \
	    TMPDIR=/tmp LEVEL=$$level SOURCE_ROOT=$$root STAT_FILE=$(ECO_BUILD)/$$revision/synth/$$level.stat \
	      yosys -q -c eco/synth.tcl -l $(ECO_BUILD)/$$revision/synth/$$level.log > /dev/null || exit 1; \
	  done; \
	done
	@printf '%-10s %-10s %8s %8s\n' revision level cells flops
	@for revision in base $(ECO_REVISIONS); do for level in $(ECO_LEVELS); do \
	  awk -v r=$$revision -v l=$$level '/^ +[0-9]+ +cells$$/ { cells = $$1 } /^ +[0-9]+ +\$$_[A-Z]*DFF/ { flops += $$1 } \
	    END { printf "%-10s %-10s %8d %8d\n", r, l, cells, flops }' $(ECO_BUILD)/$$revision/synth/$$level.stat; \
	done; done
