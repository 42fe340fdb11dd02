# Outline of both levels ("Cluster floorplan" of the floorplan document)
# A: the partition at 1.414 and the spine as bands below and above the
# partitions with an 11.88 um channel between the pairs (release 1.1).
# B: the partition at 1.5 and the spine as a strip of its own between the
# pairs, running the block's full height.
# The setting selects the partition's die and macros, the top's die, bands,
# strip and unit places together. A change of it lays both levels out again.
# The default stays A, the outline of release 1.1, until outline B passes
# sign-off at both levels ("Cluster floorplan", Outline B).
OUTLINE ?= A
ifeq ($(filter A B,$(OUTLINE)),)
$(error OUTLINE must be A or B, not $(OUTLINE))
endif
export OUTLINE
OUTLINE_STAMP := build/outline
$(shell mkdir -p build && (echo $(OUTLINE) | cmp -s - $(OUTLINE_STAMP) || echo $(OUTLINE) > $(OUTLINE_STAMP)))
