#!/usr/bin/env python3
"""Write the design description of an ECO's changed sources: the block's own, with its RTL, bench, model and
include folders taken from the patched copy, and the bench's runs as the ECO lists them."""
import argparse
import json


def moved(path, tree):
    return f'{tree}/{path}' if path.startswith(('rtl/', 'tb/')) or path in ('rtl', 'tb') else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', help='the block\'s design description')
    parser.add_argument('tree', help='the patched copy of the sources, from the repository root')
    parser.add_argument('runs', help='the bench\'s runs, one plusargs entry a line')
    parser.add_argument('output')
    args = parser.parse_args()

    design = json.load(open(args.design))
    design['files'] = [moved(path, args.tree) for path in design['files']]
    bench = design['bench']
    bench['files'] = [moved(path, args.tree) for path in bench['files']]
    bench['inc'] = [moved(path, args.tree) for path in bench['inc']]
    design['model'] = moved(design['model'], args.tree)
    runs = [line.split('#')[0].strip() for line in open(args.runs)]
    bench['plusargs'] = [run for run in runs if run]
    with open(args.output, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()
