# Test layouts for flow/checks/wide_space.sh, written at run time into the
# folder given as -rd folder=PATH (klayout -b -r make_layouts.py).
# bad.gds holds every case; good.gds the cases that must give no marker;
# other.gds has a Metal1 box (8/0) and no TopMetal2.
# Each case is a pair of TopMetal2 lines (134/0), lengths and gaps in um.
import klayout.db as db

CASES = [
    # name, first width, second width, gap, run, under an inductor marker, marker expected
    ("wide beside wide, 3 um over 100 um", 12.0, 12.0, 3.0, 100.0, False, True),
    ("wide beside narrow, 3 um over 100 um", 12.0, 2.0, 3.0, 100.0, False, True),
    ("wide beside wide, 5 um over 100 um", 12.0, 12.0, 5.0, 100.0, False, False),
    ("wide beside wide, 3 um over 40 um", 12.0, 12.0, 3.0, 40.0, False, False),
    ("narrow beside narrow, 3 um over 100 um", 4.0, 4.0, 3.0, 100.0, False, False),
    ("wide beside wide under an inductor, 3 um over 100 um", 12.0, 12.0, 3.0, 100.0, True, False),
]


def write(path, cases):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cases")
    metal = layout.layer(134, 0)
    inductor = layout.layer(27, 0)
    for index, (_, first, second, gap, run, under, _) in enumerate(cases):
        y = 100.0 * index
        top.shapes(metal).insert(db.DBox(0, y, run, y + first))
        top.shapes(metal).insert(db.DBox(0, y + first + gap, run, y + first + gap + second))
        if under:
            top.shapes(inductor).insert(db.DBox(-1, y - 1, run + 1, y + first + gap + second + 1))
    layout.write(path)


write(f"{folder}/bad.gds", CASES)
write(f"{folder}/good.gds", [case for case in CASES if not case[6]])

other = db.Layout()
other.dbu = 0.001
other.create_cell("cases").shapes(other.layer(8, 0)).insert(db.DBox(0, 0, 100, 12))
other.write(f"{folder}/other.gds")
