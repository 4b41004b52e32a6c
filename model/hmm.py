"""Detector state graph"""

import os
import re
from pathlib import Path

import numpy as np

DYES = 4
BASE_STATES = 4
CHAIN_LENGTHS = (7, 8)
DEFAULT_FILE = Path(__file__).resolve().parents[1] / "flow" / "chain_len.sh"


def chain_default():
    # Take the default from the file that the scripts source.
    match = re.search(r"^PC_CHAIN_LEN=\$\{PC_CHAIN_LEN:-(\d+)\}$", DEFAULT_FILE.read_text(), re.M)
    if not match:
        raise ValueError(f"{DEFAULT_FILE} gives no default PC_CHAIN_LEN")
    return match.group(1)


def chain_setting():
    # Read PC_CHAIN_LEN like the RTL macro of the same name, so that one
    # setting picks the build for the models, the benches and the agreement.
    text = os.environ.get("PC_CHAIN_LEN")
    if text is None:
        text = chain_default()
    if not text.isdigit() or int(text) not in CHAIN_LENGTHS:
        raise ValueError(f"PC_CHAIN_LEN must be one of {CHAIN_LENGTHS}, not {text!r}")
    return int(text)


CHAIN_LEN = chain_setting()

ST_B0, ST_B1, ST_B2, ST_B3 = 0, 1, 2, 3

# edge cost kinds
EDGE_ZERO = 0
EDGE_STAY = 1
EDGE_START = 2
EDGE_EXT = 3
EDGE_END = 4


class Graph:
    def __init__(self, chain_len=CHAIN_LEN, dyes=DYES):
        self.chain_len = chain_len
        self.dyes = dyes
        self.states = BASE_STATES + dyes * chain_len
        self.state_width = (self.states - 1).bit_length()
        self.survivor_width = 3 + dyes * chain_len

        # list predecessors in tie-break order, with their edges
        self.predecessors = [[] for _ in range(self.states)]
        self.edges = [[] for _ in range(self.states)]
        last = chain_len
        for dye in range(dyes):
            self._add(ST_B0, self.dye_state(dye, last), (EDGE_END, dye, 0))
        self._add(ST_B1, ST_B0, (EDGE_ZERO, 0, 0))
        self._add(ST_B2, ST_B1, (EDGE_ZERO, 0, 0))
        self._add(ST_B3, ST_B2, (EDGE_ZERO, 0, 0))
        self._add(ST_B3, ST_B3, (EDGE_STAY, 0, 0))
        for dye in range(dyes):
            for position in range(1, chain_len + 1):
                state = self.dye_state(dye, position)
                if position > 1:
                    self._add(state, self.dye_state(dye, position - 1), (EDGE_ZERO, 0, 0))
                if position == last:
                    self._add(state, state, (EDGE_EXT, dye, 0))
                self._add(state, ST_B3, (EDGE_START, dye, position))

        # place survivor fields as (low bit, width)
        self.survivor_field = [None] * self.states
        self.survivor_field[ST_B0] = (0, 2)
        self.survivor_field[ST_B3] = (2, 1)
        for dye in range(dyes):
            base = 3 + chain_len * dye
            for position in range(2, chain_len):
                self.survivor_field[self.dye_state(dye, position)] = (base + position - 2, 1)
            self.survivor_field[self.dye_state(dye, last)] = (base + chain_len - 2, 2)
        for state in range(self.states):
            count = len(self.predecessors[state])
            field = self.survivor_field[state]
            assert (count > 1) == (field is not None)
            if field:
                assert count <= 1 << field[1]

        # emission class, label, chain position
        self.state_class = np.zeros(self.states, dtype=np.int64)
        self.state_label = np.full(self.states, -1, dtype=np.int64)
        self.state_position = np.zeros(self.states, dtype=np.int64)
        for dye in range(dyes):
            for position in range(1, chain_len + 1):
                state = self.dye_state(dye, position)
                self.state_class[state] = dye + 1
                self.state_label[state] = dye
                self.state_position[state] = position

        # lookups that also take INVALID
        self.label_or_invalid = np.append(self.state_label, -1)
        self.class_or_invalid = np.append(self.state_class, -1)

        # pad the predecessor table for vector ACS
        self.max_predecessors = max(len(p) for p in self.predecessors)
        self.pred_table = np.zeros((self.states, self.max_predecessors), dtype=np.int64)
        self.pred_mask = np.zeros((self.states, self.max_predecessors), dtype=bool)
        for state, preds in enumerate(self.predecessors):
            self.pred_table[state, :len(preds)] = preds
            self.pred_mask[state, :len(preds)] = True

        # pulse continuation, indexed [previous, state], with INVALID as the extra index
        self.invalid = self.states
        self.continues = np.zeros((self.states + 1, self.states + 1), dtype=bool)
        for dye in range(dyes):
            for position in range(2, chain_len + 1):
                state = self.dye_state(dye, position)
                self.continues[self.dye_state(dye, position - 1), state] = True
            self.continues[self.dye_state(dye, last), self.dye_state(dye, last)] = True

    def _add(self, state, predecessor, edge):
        self.predecessors[state].append(predecessor)
        self.edges[state].append(edge)

    def dye_state(self, dye, position):
        return BASE_STATES + dye * self.chain_len + position - 1

    def state_name(self, state):
        if state < BASE_STATES:
            return f"B{state}"
        dye, position = divmod(state - BASE_STATES, self.chain_len)
        return f"D{dye + 1}.{position + 1}"

    def cost_table(self, t_stay, t_start, t_ext, t_end, dtype=np.int64):
        """Edge costs shaped like pred_table; padded slots are 0 (masked elsewhere)."""
        table = np.zeros((self.states, self.max_predecessors), dtype=dtype)
        for state, edges in enumerate(self.edges):
            for index, (kind, dye, position) in enumerate(edges):
                if kind == EDGE_STAY:
                    table[state, index] = t_stay
                elif kind == EDGE_START:
                    table[state, index] = t_start[dye][position - 1]
                elif kind == EDGE_EXT:
                    table[state, index] = t_ext[dye]
                elif kind == EDGE_END:
                    table[state, index] = t_end[dye]
        return table

    def pack_survivor(self, choices):
        """Pack one well-step's predecessor indices (length states) into a survivor word."""
        word = 0
        for state, field in enumerate(self.survivor_field):
            if field:
                word |= int(choices[state]) << field[0]
        return word

    def unpack_survivor(self, word):
        choices = np.zeros(self.states, dtype=np.int64)
        for state, field in enumerate(self.survivor_field):
            if field:
                choices[state] = (word >> field[0]) & ((1 << field[1]) - 1)
        return choices

    def invalid_word(self, restart_state):
        return (1 << self.survivor_width) | restart_state
