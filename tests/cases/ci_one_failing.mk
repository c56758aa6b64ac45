# Stand-in ci target with one failing step

.PHONY: ci first slow broken last
ci: first slow broken last

first:
	@echo "first step runs"

slow:
	sleep 2

broken:
	@echo "this step fails"; exit 3

last:
	@echo "last step still runs"
