"""Reads the strict antenna deck's report (strict_antenna.sh).

Each item of an Ant.b_LAYER category is one gate polygon whose cumulative
metal ratio up to LAYER reached the deck's limit; the report carries the
ratio as the tagged value of that layer's sum (m1_ratio for Metal1,
sum_m1_m2 for Metal2 and so on). A gate is read by the largest such value
over its items. The check fails when a gate stands above LIMIT, when any
other antenna category (poly, contact, via, diode size and well) holds an
item, or when the report cannot be read: a missing or empty file, a
category without a description, or an item without its polygon or ratio.

Exit status 0 passes, 1 fails, 2 is an unreadable report.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

SUMS = {
    'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3',
    'Metal4': 'sum_m1_m4', 'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1',
    'TopMetal2': 'sum_m1_tm2',
}
VALUE = re.compile(r'^\[#(\w+)\] float: (\S+)$')
POLYGON = re.compile(r'^polygon: \((.*)\)$')


class Unreadable(Exception):
    pass


def read(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if root.tag != 'report-database':
        raise Unreadable(f'{path} is not a report database')
    categories = [c.findtext('name') for c in root.iter('category')]
    if not any(name and name.startswith('Ant.b_') for name in categories):
        raise Unreadable(f'{path} has no Ant.b categories: not the antenna deck')
    items = root.find('items')
    if items is None:
        raise Unreadable(f'{path} has no items section')
    gates = {}
    others = {}
    for item in items.findall('item'):
        category = (item.findtext('category') or '').strip("'")
        values = [v.text or '' for v in item.iter('value')]
        polygon = None
        tagged = {}
        for text in values:
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            match = VALUE.match(text)
            if match:
                tagged[match.group(1)] = float(match.group(2))
                continue
            raise Unreadable(f'unparsed value in {category}: {text!r}')
        if polygon is None:
            raise Unreadable(f'an item of {category} has no polygon')
        layer = category[len('Ant.b_'):] if category.startswith('Ant.b_') else None
        if layer is None:
            others.setdefault(category, []).append(polygon)
            continue
        if layer not in SUMS or SUMS[layer] not in tagged:
            raise Unreadable(f'an item of {category} has no {SUMS.get(layer, "sum")} value')
        ratio = tagged[SUMS[layer]]
        best = gates.get(polygon)
        if best is None or ratio > best[0]:
            gates[polygon] = (ratio, layer)
    return gates, others


def where(polygon):
    points = [tuple(float(c) for c in p.split(',')) for p in polygon.split(';')]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report')
    parser.add_argument('--limit', type=float, default=220.0)
    parser.add_argument('--report', dest='summary', help='summary file to write')
    parser.add_argument('--points', help='file for the marked gates, "x y ratio/layer" in um a line')
    args = parser.parse_args()
    try:
        gates, others = read(args.report)
    except Unreadable as error:
        print(f'strict_antenna: {error}')
        return 2
    over = sorted(((r, l, p) for p, (r, l) in gates.items() if r > args.limit), reverse=True)
    lines = [f'strict_antenna: {len(gates)} gate polygons marked on metal, '
             f'{len(over)} above {args.limit:g}']
    for ratio, layer, polygon in sorted(((r, l, p) for p, (r, l) in gates.items()), reverse=True)[:40]:
        x, y = where(polygon)
        lines.append(f'  {ratio:10.1f}  {layer:9s} at ({x:.2f}, {y:.2f}) um')
    for category, polygons in sorted(others.items()):
        lines.append(f'strict_antenna: {len(polygons)} marks of {category}')
        for polygon in polygons[:10]:
            x, y = where(polygon)
            lines.append(f'  {category} at ({x:.2f}, {y:.2f}) um')
    if args.points:
        with open(args.points, 'w') as handle:
            for polygon, (ratio, layer) in sorted(gates.items(), key=lambda g: -g[1][0]):
                x, y = where(polygon)
                handle.write(f'{x:.3f} {y:.3f} {ratio:.1f}/{layer}\n')
    failed = bool(over or others)
    lines.append(f'strict_antenna: {"FAIL" if failed else "pass"}')
    text = '\n'.join(lines)
    print(text)
    if args.summary:
        with open(args.summary, 'w') as handle:
            handle.write(text + '\n')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
