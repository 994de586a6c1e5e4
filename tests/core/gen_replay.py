#!/usr/bin/env python3
"""Expected RSM words and recalled calls of a stream case, from the reference model."""

import argparse
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

import gen_cases
import phe_model as pm

SLOTS = pm.FLOWS * pm.WELLS


class ReplayRecorder(pm.Engine):
    """Keeps, for every fitted group, each well's replay words and the calls
    after its recall; None for a masked slot."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.groups = []

    def fit(self, group):
        wells = []
        model_replay = pm.replay
        model_recall = pm.recall_call

        def replay(*args):
            wells.append((model_replay(*args), []))
            return wells[-1][0]

        def recall_call(*args):
            wells[-1][1].append(model_recall(*args))
            return wells[-1][1][-1]

        # fit_group takes the wells in slot order, masked slots last
        pm.replay = replay
        pm.recall_call = recall_call
        try:
            super().fit(group)
        finally:
            pm.replay = model_replay
            pm.recall_call = model_recall
        key = group["cfg"].key_calls[:group["cfg"].key_len]
        fitted = [(words, key + calls) for words, calls in wells]
        self.groups.append(fitted + [None] * (pm.WELLS - len(fitted)))


def pack(fields, width):
    word = 0
    for lane, value in enumerate(fields):
        word |= value << (width * lane)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("lanes", type=int)
    parser.add_argument("out")
    args = parser.parse_args()

    case, expected = gen_cases.read_case(args.case)
    engine = ReplayRecorder(args.lanes)
    if engine.run(case.beats, case.writes) != expected:
        sys.exit("gen_replay: the model at %d lanes does not give %s/exp.hex" % (args.lanes, args.case))

    # first line the group count, then per group one line a slot {flow, well}:
    # {well fitted, call after the recall, RSM word}
    width = pm.rsm_width(args.lanes)
    lines = [len(engine.groups)]
    for group in engine.groups:
        for slot in range(SLOTS):
            flow, well = slot >> 3, slot & 7
            if group[well] is None:
                lines.append(0)
                continue
            words, calls = group[well]
            lines.append(1 << 68 | calls[flow] << 64 | pack(words[flow], width))
    gen_cases.write_lines(args.out, lines, 18)


if __name__ == "__main__":
    main()
