.PHONY: unit
unit:
	tests/unit/run.sh
