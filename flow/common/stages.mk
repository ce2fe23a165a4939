# Stamped flow stages: a stage reruns when the content of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date while build/ may survive.
# $(call stage,LEVEL,NAME,ORFS-COMMAND,INPUTS)
# STAMPS holds the digests; a second folder lets a trial run beside the main one.
STAMPS ?= build/stamps
define stage
	@mkdir -p $(STAMPS)
	@if flow/common/uptodate.sh $(STAMPS)/$(1)-$(2).sha $(4); then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  echo "$(1) $(2): running"; \
	  $(3) && mv $(STAMPS)/$(1)-$(2).sha.new $(STAMPS)/$(1)-$(2).sha; \
	fi
endef
