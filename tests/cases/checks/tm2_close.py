#!/usr/bin/env python3
"""Writes tm2_close.gds, a bad input for scripts/tm2_spacing.py.

    $PYTHON_EXE tests/cases/checks/tm2_close.py OUTPUT.gds

Two 10 um TopMetal2 lines 3 um apart over 200 um break TM2.bR. The other
pairs keep to it: 2.2 um straps 3 um apart, 10 um lines 5 um apart, and
10 um lines 3 um apart over only 40 um.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close")
tm2 = layout.layer(134, 0)


def line(x1, y1, x2, y2):
    top.shapes(tm2).insert(db.DBox(x1, y1, x2, y2))


# BREAKS THE RULE
line(0, 0, 200, 10)
line(0, 13, 200, 23)

# KEEPS TO IT
line(0, 100, 200, 102.2)
line(0, 105.2, 200, 107.4)
line(0, 200, 200, 210)
line(0, 215, 200, 225)
line(300, 0, 340, 10)
line(300, 13, 340, 23)

layout.write(sys.argv[1])
