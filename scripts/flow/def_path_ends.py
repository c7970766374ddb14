#!/usr/bin/env python3
"""Short path ends in the routed DEF, so that the GDS carries the database's wires.

The database extends each segment of a routed wire by half the layer's width at both ends,
unless a point has an extension of its own. DEF extends a path only at its two ends. Where the
router ends a path with a stub shorter than half the width and an extension of 0 (after a pin,
for example ``( 180690 * ) ( 180693 * 0 )``), the database's wire reaches half a width past the
stub's start (180.699 um), and the GDS written from the DEF ends at the stub's end (180.693 um):
6 nm of the database's metal are missing from the GDS (r36: 33 such places on M2). The stub
lies inside the segment's extension before it, so dropping it leaves the database's wire
unchanged and gives the DEF path the same outline. The same holds at a path's start. Where such
a stub follows a via inside a path, the piece that the database adds back past the via is
written as a path of its own. A path that is nothing but such a stub is left as it is:
dropping a point would leave a path of one point, which draws no metal (r36p: 9 places on M2
after the first form of this mend).

Usage: def_path_ends.py TECH_LEF DEF   (the DEF is rewritten in place)
Prints the number of path ends mended (stubs dropped and extensions written) per layer; fails
on a path that it cannot read.
"""
import re
import sys


def half_widths(tech_lef):
    """Default half width of each routing layer, in microns"""
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r'\s*LAYER\s+(\S+)\s*$', line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r'\s*WIDTH\s+([0-9.]+)\s*;', line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1)) / 2
        if re.match(r'\s*END\s+' + re.escape(layer or '-') + r'\s*$', line or ''):
            layer = None
    return widths


TOKEN = re.compile(r'\(\s*([-0-9*]+)\s+([-0-9*]+)(?:\s+([-0-9]+))?\s*\)|\S+')


VIA = re.compile(r'^VIA(\d)(\d)$')


def fix_path(text, half, counts, layer):
    """text: the tokens of one path after its layer name. Returns the new text. The path's layer
    changes at each via (VIAab joins Ma and Mb), so a stub's layer is the one after the last via."""
    items = []  # (kind, token, x, y, ext)
    layers = []  # the layer at each item
    x = y = None
    start_layer = layer
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if match.group(1) is not None:
            px, py, ext = match.group(1), match.group(2), match.group(3)
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            if x is None or y is None:
                raise ValueError('a point refers to no earlier point: ' + text[:80])
            items.append(('point', token, x, y, ext))
            layers.append(layer)
        else:
            via = VIA.match(token)
            if via:
                pair = ('M' + via.group(1), 'M' + via.group(2))
                if layer not in pair:
                    raise ValueError('via %s on layer %s: %s' % (token, layer, text[:80]))
                layer = pair[1] if layer == pair[0] else pair[0]
            elif re.match(r'^[A-Za-z]', token) and token not in ('MASK', 'RECT', 'VIRTUAL'):
                raise ValueError('unread word %s in a path: %s' % (token, text[:80]))
            items.append(('word', token, None, None, None))
            layers.append(layer)
    end_layer = layer
    # Inside the path: two points with nothing between them, one with an extension of 0 and
    # closer than half a width to the other, whose segment on the far side runs the same way.
    # That segment's extension reaches past the first point in the database; DEF ends the run at
    # it (before or after a via), so the extension is written as a path of its own.
    extra = []
    def direction(p, q):
        dx, dy = q[2] - p[2], q[3] - p[3]
        return ((dx > 0) - (dx < 0), (dy > 0) - (dy < 0)) if (dx == 0) != (dy == 0) else None
    for k in range(1, len(items) - 2):
        x_item, y_item = items[k], items[k + 1]
        if x_item[0] != 'point' or y_item[0] != 'point':
            continue
        if (x_item[4] == '0') == (y_item[4] == '0'):
            continue
        zero, near, far = (k, k + 1, k + 2) if x_item[4] == '0' else (k + 1, k, k - 1)
        if zero == k + 1 and VIA.match(items[far][1]) and far >= 1:
            # The run starts at a via, which stands at the point before it
            far -= 1
        if items[far][0] != 'point':
            continue
        hw = int(round(half[layers[near]] * 1000))
        d = abs(items[zero][2] - items[near][2]) + abs(items[zero][3] - items[near][3])
        toward = direction(items[near], items[zero])
        if toward is None or not 0 < d < hw or direction(items[far], items[near]) != toward:
            continue
        n = items[near]
        extra.append('NEW %s ( %d %d ) ( %d %d 0 )' % (layers[near], n[2], n[3],
                                                      n[2] + hw * toward[0], n[3] + hw * toward[1]))
        counts[layers[near]] = counts.get(layers[near], 0) + 1
    points = [i for i, item in enumerate(items) if item[0] == 'point']
    if len(points) < 2:
        return text
    changed = bool(extra)
    limit = half[end_layer] * 1000  # database units of the DEF: 1000 a micron
    layer = end_layer
    # A path of two points is left as it is: with no segment beside it whose extension covers
    # a stub, dropping a point would leave a path of one point, which KLayout draws as nothing
    # (r36p: 9 such places lost their metal), hence the third point that each rule below asks for
    # The end
    last, before = points[-1], points[-2]
    if (last == len(items) - 1 and before == last - 1 and items[last][4] == '0' and len(points) > 2
            and abs(items[last][2] - items[before][2]) + abs(items[last][3] - items[before][3]) <= limit):
        del items[last]
        counts[layer] = counts.get(layer, 0) + 1
        changed = True
    # The start
    points = [i for i, item in enumerate(items) if item[0] == 'point']
    if len(points) < 2:
        return ' '.join([item[1] for item in items] + extra)
    layer = start_layer
    limit = half[start_layer] * 1000
    first, after = points[0], points[1]
    if (first == 0 and after == 1 and items[first][4] == '0' and len(points) > 2
            and abs(items[first][2] - items[after][2]) + abs(items[first][3] - items[after][3]) <= limit):
        kind, token, px, py, ext = items[after]
        items[after] = (kind, '( %d %d%s )' % (px, py, ' ' + ext if ext is not None else ''), px, py, ext)
        del items[first]
        counts[layer] = counts.get(layer, 0) + 1
        changed = True
    if not changed:
        return text
    return ' '.join([item[1] for item in items] + extra)


def main():
    tech_lef, def_file = sys.argv[1], sys.argv[2]
    half = half_widths(tech_lef)
    lines = open(def_file).read().split('\n')
    units = [l for l in lines[:200] if l.startswith('UNITS DISTANCE MICRONS')]
    if units != ['UNITS DISTANCE MICRONS 1000 ;']:
        sys.exit('def_path_ends: expected UNITS DISTANCE MICRONS 1000, read %s' % units)
    try:
        start = lines.index(next(l for l in lines if re.match(r'NETS \d+ ;', l)))
        end = lines.index('END NETS', start)
    except (StopIteration, ValueError):
        sys.exit('def_path_ends: no NETS section in ' + def_file)
    out = lines[:start + 1]
    counts = {}
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(';'):
            continue
        text = '\n'.join(statement)
        statement = []
        if 'NONDEFAULTRULE' in text or ('+ ROUTED' not in text and '+ FIXED' not in text):
            out.extend(text.split('\n'))
            continue
        # Each path: '+ ROUTED|+ FIXED|+ COVER|NEW' LAYER [TAPER...] tokens, up to the next
        # path, property or the statement's end
        parts = re.split(r'(\+ (?:ROUTED|FIXED|COVER)\s+\S+|NEW\s+\S+)', text)
        rebuilt = [parts[0]]
        for i in range(1, len(parts), 2):
            head, body = parts[i], parts[i + 1]
            layer = head.split()[-1]
            tail = ''
            match = re.search(r'(\s*(?:\+ [A-Z]+.*)?;?\s*)$', body, re.S)
            if match:
                tail = body[match.start():]
                body = body[:match.start()]
            if layer in half and re.search(r'\d\s*\)', body):
                new_body = fix_path(body, half, counts, layer)
                if new_body != body:
                    body = ' ' + new_body
            rebuilt.append(head + body + tail)
        out.extend(''.join(rebuilt).split('\n'))
    if statement:
        sys.exit('def_path_ends: the NETS section ends inside a statement')
    out.extend(lines[end:])
    open(def_file, 'w').write('\n'.join(out))
    total = sum(counts.values())
    print('def_path_ends: %d path ends mended%s' % (total, ''.join(', %s %d' % kv for kv in sorted(counts.items()))))


if __name__ == '__main__':
    main()
