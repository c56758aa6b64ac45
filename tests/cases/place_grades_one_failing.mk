# Stand-in placement steps with a failing 1.2 GHz grade

.PHONY: place early check-floorplan grade-early grade-check-floorplan

place early check-floorplan:
	@echo "$@: base step done with $(FLOW_THREADS) threads"

grade-early:
	@echo "grade-early: this step fails"; exit 2

grade-check-floorplan:
	@echo "grade-check-floorplan: not reached"
