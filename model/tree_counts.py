#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402

N = 512
K = 164
RATES = (864, 432)


def walk(info, first, size, prune_repetition, counts):
    ones = sum(info[first:first + size])
    if ones == 0:
        counts['rate0'][size] = counts['rate0'].get(size, 0) + 1
        return
    if size == 1:
        counts['leaves'] += 1
        return
    if prune_repetition and ones == 1 and info[first + size - 1]:
        counts['repetition'][size] = counts['repetition'].get(size, 0) + 1
        return
    counts['split'][size] = counts['split'].get(size, 0) + 1
    walk(info, first, size // 2, prune_repetition, counts)
    walk(info, first + size // 2, size // 2, prune_repetition, counts)


def tree(e, prune_repetition):
    info = [0] * N
    for j in gen_cases.information_set(K, N, e):
        info[j] = 1
    counts = {'split': {}, 'rate0': {}, 'repetition': {}, 'leaves': 0}
    walk(info, 0, N, prune_repetition, counts)
    return counts


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    lines = [title, '', rule, '  '.join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append('  '.join(str(c).rjust(w) for c, w in zip(row, widths)))
    lines += [rule, '']
    return '\n'.join(lines)


def main():
    sizes = [N >> d for d in range(10)]
    for e in RATES:
        full = tree(e, False)
        pre = tree(e, True)
        rows = []
        for size in sizes:
            row = [size]
            for counts in (full, pre):
                split = counts['split'].get(size, 0)
                row += [split, split, counts['rate0'].get(size, 0)]
            row.append(pre['repetition'].get(size, 0))
            rows.append(row)
        rows.append(['total'] + [sum(row[column] for row in rows) for column in range(1, len(rows[0]))])
        header = ['node size', 'full f', 'full g', 'full rate-0', 'pre f', 'pre g', 'pre rate-0', 'pre rep.']
        print(table(f'N = {N}, K = {K}, E = {e}', header, rows))
        for name, counts in (('full decoder', full), ('pre-decoder', pre)):
            llrs = sum(size * count for size, count in counts['split'].items())
            print(f'{name} E={e}: information leaves {counts["leaves"]}, '
                  f'LLRs computed by f and g steps {llrs}')
        print()


if __name__ == '__main__':
    main()
