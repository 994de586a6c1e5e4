# phe_engine

include flow/flow.mk
include scripts/checks.mk
