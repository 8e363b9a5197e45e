# RTL ASSERTIONS

.PHONY: assertions

assertions:
	bash tests/assertions/run.sh
