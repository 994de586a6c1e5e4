# phe_engine

include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk
