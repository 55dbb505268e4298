#!/usr/bin/env python3
"""Compare a run's sign-off figures with the recorded rows.

For each part named, reads the figures of the sign-off report
(SIGNOFF_DIR/NAME/report.json) and the part's rows of the record
(runs/signoff.csv), and prints each recorded figure beside the run's, with
the relative difference. A figure is equal when the run's value, rounded to
the digits that the record holds, gives the recorded value. Exits 1 if a
part's report or rows are missing, a recorded figure is absent from the
report, or any figure differs.

Usage: compare_figures.py --signoff SIGNOFF_DIR --record runs/signoff.csv NAME ...
"""
import argparse
import csv
import json
import sys


def equal_to_record(recorded_text, value):
    """The run's value matches the recorded text at the record's precision."""
    recorded = float(recorded_text)
    if value == recorded:
        return True
    text = recorded_text.lower()
    if 'e' in text:
        mantissa = text.split('e')[0]
        digits = len(mantissa.replace('-', '').replace('.', '').lstrip('0'))
        return float(f'{value:.{max(digits - 1, 0)}e}') == recorded
    decimals = len(text.split('.')[1]) if '.' in text else 0
    return round(value, decimals) == recorded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('names', nargs='+')
    args = parser.parse_args()

    with open(args.record) as handle:
        rows = list(csv.DictReader(handle))
    failures = 0
    for name in args.names:
        try:
            with open(f'{args.signoff}/{name}/report.json') as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f'FAIL {name}: no readable report ({error})')
            failures += 1
            continue
        figures = report.get('figures', {})
        recorded = [row for row in rows if row['name'] == name]
        if not recorded:
            print(f'FAIL {name}: no rows in the record')
            failures += 1
            continue
        differ = 0
        for row in recorded:
            figure = row['figure']
            if figure not in figures:
                print(f'FAIL {name} {figure}: recorded {row["value"]}, absent from the report')
                differ += 1
                continue
            value = float(figures[figure])
            if not equal_to_record(row['value'], value):
                base = abs(float(row['value'])) or 1.0
                print(f'DIFF {name} {figure}: recorded {row["value"]}, run {value:g} '
                      f'({100.0 * (value - float(row["value"])) / base:+.3f}%)')
                differ += 1
        verdict = report.get('verdict', '?')
        if differ:
            failures += 1
            print(f'FAIL {name}: {differ} of {len(recorded)} recorded figures differ; verdict {verdict}')
        else:
            print(f'PASS {name}: {len(recorded)} of {len(recorded)} recorded figures equal; verdict {verdict}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
