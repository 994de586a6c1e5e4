# phe_engine

include flow/flow.mk
