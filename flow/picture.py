#!/usr/bin/env python3
"""Draws the layout picture from flow/picture.tcl's list of cells: macros in grey with an outline, standard cells
coloured by unit (port rows, reorder units, switch column, egresses, registers and APB bridge), tree, hold and
other repair cells, with the routing left out, so that the floorplan can be seen. Writes a binary PPM.

Usage: picture.py CELLS PPM [WIDTH]
"""
import sys

import numpy as np

COLOURS = {
    'port': (70, 130, 220), 'reorder': (60, 180, 120), 'switch': (230, 160, 40), 'egress': (200, 80, 200),
    'regs': (150, 150, 60), 'apb_bridge': (150, 150, 60), 'clock': (255, 255, 255), 'hold': (230, 60, 60),
    'other': (120, 120, 120), 'macro': (90, 90, 90),
}


def main(cells, ppm, width=1000):
    boxes = []
    die = core = None
    for line in open(cells):
        fields = line.split()
        if not fields:
            continue
        group, coords = fields[0], [float(v) for v in fields[1:5]]
        if group == 'die':
            die = coords
        elif group == 'core':
            core = coords
        else:
            if group not in COLOURS:
                sys.exit(f'picture: unknown group {group}')
            boxes.append((group, coords))
    if die is None or core is None or not boxes:
        sys.exit(f'picture: {cells} lacks the die, the core or the cells')
    # cells are counted on a grid of about 1 um, which is then drawn at the picture's width
    bins = int(round(die[2] - die[0]))
    zoom = max(1, width // bins)
    width = bins * zoom
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    grid_scale = bins / (die[2] - die[0])
    grid_height = int(round((die[3] - die[1]) * grid_scale))
    # each pixel takes the colour of the group with the most cell area in it, darkened by the free area
    groups = list(COLOURS)
    area = np.zeros((len(groups), grid_height, bins))
    for group, (x0, y0, x1, y1) in boxes:
        if group == 'macro':
            continue
        gx = min(int(((x0 + x1) / 2 - die[0]) * grid_scale), bins - 1)
        gy = min(int((die[3] - (y0 + y1) / 2) * grid_scale), grid_height - 1)
        area[groups.index(group), gy, gx] += (x1 - x0) * (y1 - y0) * grid_scale * grid_scale
    total = area.sum(axis=0)
    winner = area.argmax(axis=0)
    grid = np.zeros((grid_height, bins, 3))
    palette = np.array([COLOURS[g] for g in groups], dtype=float)
    grid[:] = palette[winner]
    # brightness follows the cell area in the bin, up to full at 60% of it
    grid *= np.clip(total / 0.6, 0.0, 1.0)[..., None]
    image = np.kron(grid, np.ones((zoom, zoom, 1)))
    image = np.pad(image, ((0, max(0, height - image.shape[0])), (0, 0), (0, 0)))[:height]
    for group, (x0, y0, x1, y1) in boxes:
        if group != 'macro':
            continue
        c0, c1 = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        r0, r1 = int((die[3] - y1) * scale), int((die[3] - y0) * scale)
        image[r0:r1, c0:c1] = COLOURS['macro']
        image[r0:r1, [c0, max(c0, c1 - 1)]] = (230, 230, 230)
        image[[r0, max(r0, r1 - 1)], c0:c1] = (230, 230, 230)
    # the core's outline
    c0, c1 = int((core[0] - die[0]) * scale), int((core[2] - die[0]) * scale)
    r0, r1 = int((die[3] - core[3]) * scale), int((die[3] - core[1]) * scale)
    image[r0:r1, [c0, c1 - 1]] = (200, 200, 200)
    image[[r0, r1 - 1], c0:c1] = (200, 200, 200)
    with open(ppm, 'wb') as out:
        out.write(f'P6 {width} {height} 255\n'.encode())
        out.write(np.clip(image, 0, 255).astype(np.uint8).tobytes())
    print(f'picture: {len(boxes)} cells drawn to {ppm} ({width} x {height})')


if __name__ == '__main__':
    if len(sys.argv) not in (3, 4):
        sys.exit('usage: picture.py CELLS PPM [WIDTH]')
    main(sys.argv[1], sys.argv[2], *(int(v) for v in sys.argv[3:]))
