# FOUR-STATE RESET CHECK

.PHONY: fourstate

fourstate:
	bash tests/fourstate/run.sh
