# Revision A1: a copy of the frozen A0 RTL with the metal change applied

A1_DIR := build/a1
A1_RTL_FILES := $(patsubst rtl/%,$(A1_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))

# The patch must apply exactly, without fuzz, or the copy is not A1.
$(A1_DIR)/rtl.stamp: $(sort $(wildcard rtl/*.sv)) eco/a1/rtl.patch
	rm -rf $(A1_DIR)/rtl
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_DIR)/rtl
	patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(A1_DIR) < eco/a1/rtl.patch
	touch $@

$(A1_RTL_FILES): $(A1_DIR)/rtl.stamp

.PHONY: a1-rtl
a1-rtl: $(A1_DIR)/rtl.stamp
