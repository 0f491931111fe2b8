# ECO REVISION RTL
# The ECO revision is the frozen base RTL with one patch applied to a copy.
# Fuzz 0, so a patch that no longer matches the base fails instead of landing
# in the wrong place, and a copy equal to the base fails too, since patch
# accepts an empty file.
ECO_DIR   ?= build/eco
ECO_PATCH := eco/occlusion_eco.patch

.PHONY: eco-rtl

eco-rtl: $(ECO_DIR)/rtl/patched.stamp

$(ECO_DIR)/rtl/patched.stamp: $(ECO_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -r - -d $(ECO_DIR) < $(ECO_PATCH)
	if diff -rq rtl $(ECO_DIR)/rtl > /dev/null; then \
	  echo "eco-rtl: $(ECO_PATCH) changed nothing"; exit 1; fi
	touch $@

# ECO REVISION BENCH
# The base bench with a patch of its own, written beside the patched RTL where
# design_eco.json names it, and checked in the same way.
ECO_TB_PATCH := eco/occlusion_eco_tb.patch

.PHONY: eco-tb

eco-rtl: eco-tb

eco-tb: $(ECO_DIR)/tb/patched.stamp

$(ECO_DIR)/tb/patched.stamp: $(ECO_TB_PATCH) $(wildcard tb/*.sv)
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -r - -d $(ECO_DIR) < $(ECO_TB_PATCH)
	if diff -rq tb $(ECO_DIR)/tb > /dev/null; then \
	  echo "eco-tb: $(ECO_TB_PATCH) changed nothing"; exit 1; fi
	touch $@
