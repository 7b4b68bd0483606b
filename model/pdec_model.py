#!/usr/bin/env python3
import argparse
import signal
import sys
from pathlib import Path

import numpy as np

# TABLE CONSTANTS

# TS 38.212 Table 5.3.1.1-1, the interleaver pattern for K_IL_max = 164
INTERLEAVER_PATTERN = [
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53,
    54, 56, 58, 59, 61, 62, 65, 66, 67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87,
    88, 89, 91, 93, 95, 98, 101, 104, 106, 108, 110, 111, 113, 115, 118, 119,
    120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140, 1, 3, 5, 8, 10, 15,
    21, 27, 29, 32, 35, 43, 46, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94,
    96, 99, 102, 105, 107, 109, 112, 114, 116, 121, 124, 128, 130, 133, 135,
    141, 6, 11, 16, 22, 30, 33, 36, 44, 47, 64, 74, 79, 85, 97, 100, 103, 117,
    125, 131, 136, 142, 12, 17, 23, 37, 48, 75, 80, 86, 137, 143, 13, 18, 38,
    144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151, 152, 153, 154, 155,
    156, 157, 158, 159, 160, 161, 162, 163,
]

PATTERN_ROWS = 164
PRESET_ROW = 164
CRC_POLY = 0x1B2B117          # x^24 + x^23 + x^21 + x^20 + x^17 + x^15 + x^13 + x^12 + x^8 + x^4 + x^2 + x + 1
CRC_MASK = 0xFFFFFF
LLR_MAX = 127
PRE_PATHS = 2
DEC_PATHS = 8
METRIC_MAX = 65535            # 16 bits, more than 512 leaves of 127
PRE_METRIC_REG_MAX = 1023     # PRE_METRIC and the B1 compare
RESULT_METRIC_MAX = 511
MAP_ROWS = 64
CRC_ROWS = 256

DECODED = 0
CRC_FAIL = 1
STOPPED = 2
STATUS_NAMES = {DECODED: 'DECODED', CRC_FAIL: 'CRC_FAIL', STOPPED: 'STOPPED'}

CODE_LENGTH = {0: 128, 1: 256, 2: 512, 3: 512}
CODE_FIELD = {128: 0, 256: 1, 512: 2}

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / 'tests' / 'cases'


# CRC TERMS

def col(d):
    value = 1
    for _ in range(d):
        value <<= 1
        if value >> 24:
            value ^= CRC_POLY
    return value


def crc_preset(k):
    preset = 0
    for d in range(k, k + 24):
        preset ^= col(d)
    return preset


def interleaver(k):
    return [v - (PATTERN_ROWS - k) for v in INTERLEAVER_PATTERN if v >= PATTERN_ROWS - k]


def crc_table(sizes):
    rows = [0] * CRC_ROWS
    for m, v in enumerate(INTERLEAVER_PATTERN):
        rows[m] = (v << 24) | col(163 - v)
    for size_idx, k in sizes.items():
        rows[PRESET_ROW + size_idx] = (k << 24) | crc_preset(k)
    return rows


def map_rows(info_bits, n):
    word = 0
    for j in info_bits:
        word |= 1 << j
    if n == 512:
        return [word & ((1 << 256) - 1), word >> 256]
    return [word]


def map_from_table(map_table, code, map_idx):
    n = CODE_LENGTH[code]
    if n == 512:
        word = map_table[map_idx] | (map_table[(map_idx + 1) % MAP_ROWS] << 256)
    else:
        word = map_table[map_idx] & ((1 << n) - 1)
    return np.array([(word >> j) & 1 for j in range(n)], dtype=bool)


# DESCRIPTOR

def pack_descriptor(tag, code, map_idx, size_idx, rnti, deadline=0):
    return (tag | (code << 8) | (map_idx << 10) | (size_idx << 16)
            | (rnti << 22) | (deadline << 38))


def unpack_descriptor(word):
    return {
        'tag': word & 0xFF,
        'code': (word >> 8) & 0x3,
        'map_idx': (word >> 10) & 0x3F,
        'size_idx': (word >> 16) & 0x3F,
        'rnti': (word >> 22) & 0xFFFF,
        'deadline': (word >> 38) & 0xFFFF,
    }


# LIST DECODER

class Stop(Exception):
    pass


class ListDecoder:

    def __init__(self, name, paths, metric_max, prune_repetition, info, crc_rows, preset, rnti, trace=None):
        self.name = name
        self.paths = paths
        self.metric_max = metric_max
        self.prune_repetition = prune_repetition
        self.info = info
        self.n = len(info).bit_length() - 1
        self.crc_rows = crc_rows
        self.preset = preset
        self.rnti = rnti
        self.trace = trace
        self.info_prefix = [0] + np.cumsum(info).tolist()

    def info_count(self, first, size):
        return self.info_prefix[first + size] - self.info_prefix[first]

    def add_penalty(self, penalty):
        self.metric = np.minimum(self.metric_max, self.metric + penalty)

    def log(self, text):
        if self.trace is not None:
            self.trace.write(text + '\n')

    def run(self, llr, stop_on_fail, stop_threshold=None):
        llr = np.clip(np.asarray(llr, dtype=np.int32), -LLR_MAX, LLR_MAX)
        self.stop_on_fail = stop_on_fail
        self.stop_threshold = stop_threshold
        self.alpha = [None] * (self.n + 1)
        self.left = [None] * (self.n + 1)
        self.alpha[0] = llr[np.newaxis, :]
        self.metric = np.zeros(1, dtype=np.int64)
        self.syndrome = np.array([self.preset ^ self.rnti], dtype=np.int64)
        self.failed = np.zeros(1, dtype=bool)
        self.bits = np.zeros((1, len(self.crc_rows)), dtype=np.uint8)
        self.info_index = 0
        self.stopped = False
        self.stop_bit = None
        self.metric_stop = False
        self.parity_steps = []
        self.log(f'{self.name}: N={len(llr)} K={len(self.crc_rows)} S0={self.syndrome[0]:06x}')
        try:
            self.node(0, 0)
        except Stop:
            self.stopped = True
        return self

    def node(self, depth, index):
        size = 1 << (self.n - depth)
        first = index * size
        count = self.info_count(first, size)
        llr = self.alpha[depth]

        if count == 0:
            negative = np.where(llr < 0, -llr, 0).sum(axis=1)
            self.add_penalty(negative)
            self.log(f'  rate0 size={size} leaves={first}..{first + size - 1} '
                     f'neg={negative.tolist()} M={self.metric.tolist()}')
            return np.zeros((len(self.metric), size), dtype=np.int32)

        if size == 1:
            penalty0 = np.where(llr[:, 0] < 0, -llr[:, 0], 0)
            penalty1 = np.where(llr[:, 0] > 0, llr[:, 0], 0)
            self.decide(depth, first, penalty0, penalty1, 'leaf', llr[:, 0])
            return self.last_bit[:, np.newaxis].astype(np.int32)

        if self.prune_repetition and count == 1 and self.info[first + size - 1]:
            negative = np.where(llr < 0, -llr, 0).sum(axis=1)
            positive = np.where(llr > 0, llr, 0).sum(axis=1)
            self.decide(depth, first + size - 1, negative, positive, f'rep{size}')
            return np.repeat(self.last_bit[:, np.newaxis], size, axis=1).astype(np.int32)

        half = size // 2
        upper = self.alpha[depth]
        a = upper[:, :half]
        b = upper[:, half:]
        sign = (a < 0) ^ (b < 0)
        magnitude = np.minimum(np.abs(a), np.abs(b))
        self.alpha[depth + 1] = np.where(sign, -magnitude, magnitude)
        self.left[depth] = self.node(depth + 1, 2 * index)

        upper = self.alpha[depth]
        a = upper[:, :half]
        b = upper[:, half:]
        sums = np.where(self.left[depth] == 1, b - a, b + a)
        self.alpha[depth + 1] = np.minimum(LLR_MAX, np.maximum(-LLR_MAX, sums))
        right = self.node(depth + 1, 2 * index + 1)

        left = self.left[depth]
        self.left[depth] = None
        return np.concatenate((left ^ right, right), axis=1)

    def decide(self, depth, bit, penalty0, penalty1, kind, leaf_llr=None):
        active = len(self.metric)
        better_before = min(PRE_METRIC_REG_MAX, int(self.metric[0]))
        child_metric = np.empty(2 * active, dtype=np.int64)
        child_metric[0::2] = np.minimum(self.metric_max, self.metric + penalty0)
        child_metric[1::2] = np.minimum(self.metric_max, self.metric + penalty1)
        key = child_metric * 16 + np.arange(2 * active)
        order = np.argsort(key)[:min(self.paths, 2 * active)]
        parent = order >> 1
        decided = (order & 1).astype(np.uint8)

        v, column = self.crc_rows[self.info_index]
        distance = 163 - v
        syndrome = self.syndrome[parent] ^ (decided.astype(np.int64) * column)
        failed = self.failed[parent]
        parity = distance < 24
        if parity:
            failed = failed | ((syndrome >> distance) & 1).astype(bool)

        self.metric = child_metric[order]
        self.syndrome = syndrome
        self.failed = failed
        self.bits = self.bits[parent]
        self.bits[:, self.info_index] = decided
        for ancestor in range(depth + 1):
            if ancestor > 0:
                self.alpha[ancestor] = self.alpha[ancestor][parent]
            if self.left[ancestor] is not None:
                self.left[ancestor] = self.left[ancestor][parent]
        self.last_bit = decided

        if self.trace is not None:
            tag = ' parity' if parity else ''
            self.log(f'  {kind} u{bit} i={self.info_index} v={v} d={distance}{tag}')
            for r in range(len(parent)):
                p = parent[r]
                if leaf_llr is not None:
                    llr_text = f' llr={int(leaf_llr[p])}'
                else:
                    llr_text = f' neg={int(penalty0[p])} pos={int(penalty1[p])}'
                self.log(f'    path{r} <- {p} u={decided[r]}{llr_text} M={self.metric[r]} '
                         f'S={self.syndrome[r]:06x}{" failed" if self.failed[r] else ""}')

        self.info_index += 1
        if not (parity and self.stop_on_fail):
            return
        self.parity_steps.append((better_before, min(PRE_METRIC_REG_MAX, int(self.metric[0]))))

        # B1 compares the saturated copy of the better metric from before this decision
        over = self.stop_threshold is not None and better_before > self.stop_threshold
        if self.failed.all() or over:
            self.stop_bit = bit
            self.metric_stop = not self.failed.all()
            why = 'every path failed' if not self.metric_stop else f'M0 {better_before} above {self.stop_threshold}'
            self.log(f'  stop after u{bit}, {why}, M0={self.metric[0]}')
            raise Stop


# CANDIDATE

def candidate_tables(desc, map_table, crc_tab):
    info = map_from_table(map_table, desc['code'], desc['map_idx'])
    preset_row = crc_tab[PRESET_ROW + desc['size_idx']]
    k = preset_row >> 24
    preset = preset_row & CRC_MASK
    rows = [(row >> 24, row & CRC_MASK) for row in crc_tab[:PATTERN_ROWS] if (row >> 24) >= PATTERN_ROWS - k]
    if int(info.sum()) != k or len(rows) != k:
        raise ValueError(f'map holds {int(info.sum())} ones and the CRC table {len(rows)} rows for K={k}')
    return info, rows, preset, k


def payload_of(bits, rows, k):
    payload = 0
    for i, (v, _) in enumerate(rows):
        position = v - (PATTERN_ROWS - k)
        if position < k - 24 and bits[i]:
            payload |= 1 << position
    return payload


def decode_candidate(llr, desc, map_table, crc_tab, trace=None, force_full=False, stop_threshold=None):
    info, rows, preset, k = candidate_tables(desc, map_table, crc_tab)
    rnti = desc['rnti']

    pre = ListDecoder('pre-decoder', PRE_PATHS, METRIC_MAX, True, info, rows, preset, rnti, trace)
    pre.run(llr, stop_on_fail=True, stop_threshold=stop_threshold)
    result = {
        'k': k,
        'pre_stopped': pre.stopped,
        'pre_metric': min(PRE_METRIC_REG_MAX, int(pre.metric[0])),
        'pre_exact': int(pre.metric[0]),
        'pre_stop_bit': pre.stop_bit,
        'metric_stop': pre.metric_stop,
        'parity_steps': pre.parity_steps,
        'status': STOPPED,
        'payload': 0,
        'dec_metric': None,
        'metric': min(RESULT_METRIC_MAX, int(pre.metric[0])),
    }
    if pre.stopped and not force_full:
        return result

    dec = ListDecoder('decoder', DEC_PATHS, METRIC_MAX, False, info, rows, preset, rnti, trace)
    dec.run(llr, stop_on_fail=False)
    passing = [p for p in range(len(dec.metric)) if dec.syndrome[p] == 0]
    if passing:
        best = min(passing, key=lambda p: (int(dec.metric[p]), p))
        status = DECODED
        payload = payload_of(dec.bits[best], rows, k)
        metric = int(dec.metric[best])
    else:
        best = None
        status = CRC_FAIL
        payload = 0
        metric = int(dec.metric[0])
    if trace is not None:
        trace.write(f'decoder: end, passing paths {passing}, chosen {best}, M={metric}\n')
    if pre.stopped:
        return result
    result.update(status=status, payload=payload, dec_metric=metric,
                  metric=min(RESULT_METRIC_MAX, metric))
    return result


# CASE FILES

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split('//')[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def read_group(path):
    words = read_hex(path)
    count = words[0] & 0xFFFF
    cases = []
    for c in range(count):
        block = words[1 + 36 * c: 1 + 36 * (c + 1)]
        field = lambda word, low: (word >> low) & 0xFFFF
        expect = block[1]
        llr = []
        desc = unpack_descriptor(block[0] & ((1 << 64) - 1))
        n = CODE_LENGTH[desc['code']]
        for beat in block[4: 4 + n // 16]:
            for j in range(16):
                value = (beat >> (8 * j)) & 0xFF
                llr.append(value - 256 if value >= 128 else value)
        stepping = block[0] >> 64
        cases.append({
            'desc': desc,
            'status': field(expect, 0),
            'metric': field(expect, 16),
            'pre_metric': field(expect, 32),
            'n': field(expect, 48),
            'k': field(expect, 64),
            'e': field(expect, 80),
            'rate_matching': field(expect, 96),
            'payload_ok': field(expect, 112),
            'payload': block[2] | (block[3] << 128),
            'llr': np.array(llr, dtype=np.int32),
        })
        if (stepping >> 15) & 1:
            cases[-1]['b1'] = {
                'threshold': stepping & 0x3FF,
                'status': field(stepping, 16),
                'metric': field(stepping, 32),
                'pre_metric': field(stepping, 48),
            }
    return cases


# The B1 outcome of a case that carries one, with the payload it implies.
def b1_expectation(case):
    b1 = case['b1']
    payload = case['payload'] if b1['status'] == DECODED else 0
    return dict(case, status=b1['status'], metric=b1['metric'], pre_metric=b1['pre_metric'], payload=payload)


def compare(case, result):
    wrong = []
    if result['status'] != case['status']:
        wrong.append(f"status {result['status']} expected {case['status']}")
    if result['metric'] != case['metric']:
        wrong.append(f"metric {result['metric']} expected {case['metric']}")
    if result['pre_metric'] != case['pre_metric']:
        wrong.append(f"pre-decoder metric {result['pre_metric']} expected {case['pre_metric']}")
    if result['payload'] != case['payload']:
        wrong.append('payload differs')
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--group', required=True)
    parser.add_argument('--case', type=int)
    parser.add_argument('--trace', action='store_true')
    parser.add_argument('--full', action='store_true', help='run the full decoder after a stop too')
    parser.add_argument('--b1', action='store_true', help='B1 metric stop at the threshold each case carries')
    parser.add_argument('--cases-dir', default=str(CASES_DIR))
    args = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    cases_dir = Path(args.cases_dir)
    map_table = read_hex(cases_dir / 'map_table.hex')
    crc_tab = read_hex(cases_dir / 'crc_table.hex')
    cases = read_group(cases_dir / f'{args.group}.hex')
    selected = range(len(cases)) if args.case is None else [args.case]

    mismatches = 0
    for number in selected:
        case = cases[number]
        threshold = None
        if args.b1 and 'b1' in case:
            threshold = case['b1']['threshold']
            case = b1_expectation(case)
        trace = sys.stdout if args.trace else None
        result = decode_candidate(case['llr'], case['desc'], map_table, crc_tab, trace, args.full, threshold)
        wrong = compare(case, result)
        mismatches += bool(wrong)
        desc = case['desc']
        print(f"{args.group} case {number}: N={case['n']} K={result['k']} E={case['e']} "
              f"map={desc['map_idx']} size={desc['size_idx']} rnti={desc['rnti']:04x} "
              f"{STATUS_NAMES[result['status']]} metric={result['metric']} "
              f"pre={result['pre_metric']} payload={result['payload']:035x} "
              f"{'ok' if not wrong else 'MISMATCH ' + ', '.join(wrong)}")
    return 1 if mismatches else 0


if __name__ == '__main__':
    sys.exit(main())
