#!/usr/bin/env python3
"""Copies an SDF file, taking the timing checks off the named instances or setting the
delays of one instance's paths."""
import argparse
import fnmatch
import re
import sys


def cells(text):
    """Yields (start, end, instance) for each top-level CELL entry."""
    depth = 0
    start = None
    for match in re.finditer(r'\(|\)', text):
        if match.group() == '(':
            depth += 1
            if depth == 2 and text.startswith('(CELL', match.start()):
                start = match.start()
        else:
            if depth == 2 and start is not None:
                entry = text[start:match.end()]
                found = re.search(r'\(INSTANCE\s*([^)]*)\)', entry)
                yield start, match.end(), found.group(1).strip() if found else ''
                start = None
            depth -= 1
    if depth != 0:
        sys.exit('FAIL unbalanced parentheses in the SDF file')


def block_span(entry, keyword):
    """The span of the first (KEYWORD ...) group inside a CELL entry, or None."""
    begin = entry.find('(' + keyword)
    if begin < 0:
        return None
    depth = 0
    for index in range(begin, len(entry)):
        if entry[index] == '(':
            depth += 1
        elif entry[index] == ')':
            depth -= 1
            if depth == 0:
                return begin, index + 1
    sys.exit(f'FAIL unterminated {keyword} group')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--checks-off', nargs='*', default=[], metavar='PATTERN',
                        help='instances whose TIMINGCHECK group is dropped')
    parser.add_argument('--delay', nargs=2, metavar=('INSTANCE', 'PS'),
                        help='every IOPATH of INSTANCE set to PS')
    args = parser.parse_args()

    text = open(args.source).read()
    # SDF escapes the hierarchy's dots and brackets inside names.
    plain = lambda name: name.replace('\\', '')
    pieces = []
    last = 0
    matched = {pattern: 0 for pattern in args.checks_off}
    delayed = 0
    for start, end, instance in cells(text):
        entry = text[start:end]
        name = plain(instance)
        hits = [pattern for pattern in args.checks_off if fnmatch.fnmatchcase(name, pattern)]
        if hits:
            span = block_span(entry, 'TIMINGCHECK')
            count = entry.count('(SETUP') + entry.count('(HOLD') + entry.count('(RECOVERY') + \
                entry.count('(REMOVAL') + entry.count('(WIDTH') + entry.count('(SETUPHOLD')
            if span:
                entry = entry[:span[0]] + entry[span[1]:]
            for pattern in hits:
                matched[pattern] += 1
            print(f'SDF checks off: {name} ({count} checks)')
        if args.delay and name == args.delay[0]:
            value = f'({args.delay[1]}::{args.delay[1]})'
            entry, count = re.subn(r'(\(IOPATH\s+\S+\s+\S+)\s+\([^)]*\)(\s*\([^)]*\))?',
                                   lambda found: f'{found.group(1)} {value} {value}', entry)
            delayed += count
            print(f'SDF delay: {name} {count} paths set to {args.delay[1]}')
        pieces.append(text[last:start])
        pieces.append(entry)
        last = end
    pieces.append(text[last:])

    failed = False
    for pattern, count in matched.items():
        if count == 0:
            print(f'FAIL no instance matches {pattern}')
            failed = True
    if args.delay and delayed == 0:
        print(f'FAIL no path of {args.delay[0]} found')
        failed = True
    if failed:
        sys.exit(1)
    open(args.target, 'w').write(''.join(pieces))


main()
