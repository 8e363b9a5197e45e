# RESET FROM A RANDOM START

.PHONY: reset-start

reset-start:
	bash tests/reset_start/run.sh
