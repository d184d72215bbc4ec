# CLOCK TREE PICTURE
# The core_clk tree over the placement, drawn from the final database unless
# another one is named.
TREE_PICTURE_ODB ?= $(BUILD)/final.odb
TREE_PICTURE_OPENROAD = FLOW_BUILD=$(BUILD) openroad -no_init -no_splash -exit -threads 4

.PHONY: tree-picture

tree-picture: $(REPORTS)/tree.png

$(REPORTS)/tree.png: flow/tree_picture.tcl flow/tree_picture.py $(TREE_PICTURE_ODB)
	@mkdir -p $(REPORTS)
	TREE_PICTURE_ODB=$(TREE_PICTURE_ODB) TREE_PICTURE_PNG=$@ $(TREE_PICTURE_OPENROAD) flow/tree_picture.tcl 2>&1 \
	  | tee $(REPORTS)/tree_picture.log; test $${PIPESTATUS[0]} -eq 0
	@size=$$(stat -c %s $@); if [ $$size -ge 300000 ]; then \
	  echo "FAIL tree-picture: $@ has $$size bytes, the limit is 300000" | tee -a $(REPORTS)/tree_picture.log; \
	  rm -f $@; exit 1; fi; \
	  echo "PASS tree-picture: $@, $$size bytes" | tee -a $(REPORTS)/tree_picture.log
