.PHONY: all test model

all: test

-include flow/flow.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk
