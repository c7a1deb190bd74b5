# ECO SOURCES
# The ECO revision reads a patched copy of rtl/ and tb/ in build/eco/src, so the frozen
# base sources stay as they are. The copy is rebuilt when the listing of source and patch
# checksums differs from the one stored with it. A patch that does not apply without fuzz
# fails the rule and removes the old copy, so no run reads stale sources.
ECO_SOURCES := build/eco/src
ECO_LISTING := $(ECO_SOURCES)/.inputs
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-sources-check

eco-sources: $(ECO_LISTING)

$(ECO_LISTING): eco-sources-check
	@set -euo pipefail; \
	mkdir -p build/eco; \
	listing=$$(mktemp build/eco/inputs.XXXXXX); \
	find rtl tb -type f | LC_ALL=C sort | xargs sha256sum >$$listing; \
	for patch_file in $(ECO_PATCHES); do \
	  if [ -f $$patch_file ]; then sha256sum $$patch_file >>$$listing; fi; \
	done; \
	sha256sum eco/eco.mk >>$$listing; \
	if [ -f $@ ] && cmp -s $$listing $@; then \
	  rm -f $$listing; \
	  exit 0; \
	fi; \
	staging=$$(mktemp -d build/eco/src.XXXXXX); \
	chmod 755 $$staging; \
	cp -R rtl tb $$staging/; \
	for patch_file in $(ECO_PATCHES); do \
	  if [ -f $$patch_file ]; then \
	    echo "applying $$patch_file"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$staging -i $(CURDIR)/$$patch_file; then \
	      echo "$$patch_file does not apply to rtl/ and tb/" >&2; \
	      rm -rf $$staging $$listing $(ECO_SOURCES); \
	      exit 1; \
	    fi; \
	  fi; \
	done; \
	mv $$listing $$staging/.inputs; \
	rm -rf $(ECO_SOURCES); \
	mv $$staging $(ECO_SOURCES); \
	echo "ECO sources in $(ECO_SOURCES)"
