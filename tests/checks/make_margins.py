#!/usr/bin/env python3
"""Stage margin reports for margin_table.py: one good set and one set for each way to fail."""

import shutil
import sys
from pathlib import Path

PERIOD = 7.14
# stage, key, margin in percent or None, WNS, TNS
GOOD = [("synth", "margin_synth", 20, 1.882, 0.0), ("floorplan", "margin_floorplan", None, -1.204, -35.2),
        ("pdn", "margin_pdn", None, -1.204, -35.2), ("place", "margin_place", 10, 0.321, 0.0),
        ("scan", "margin_place", 10, 0.305, 0.0), ("cts", "margin_cts", 6, 0.512, 0.0),
        ("grt", "margin_grt", 3, 0.301, 0.0), ("route", "margin_route", 3, 0.260, 0.0),
        ("final", "margin_final", 3, 0.255, 0.0)]


def line(stage, key, percent, wns, tns, period=PERIOD):
    margin = "-" if percent is None else f"{percent / 100 * period:.3f}"
    return (f"stage={stage} key={key} period_ns={period:.2f} margin_pct={'-' if percent is None else percent} "
            f"margin_ns={margin} wns_ns={wns:.3f} tns_ns={tns:.3f} corner=slow\n")


def write(folder, rows, edit=None):
    folder.mkdir(parents=True, exist_ok=True)
    for row in rows:
        text = line(*row)
        if edit:
            text = edit(row[0], text)
        if text is not None:
            (folder / f"margin_{row[0]}.txt").write_text(text)
    (folder / "pending").write_text("margin_place  placed WNS short of the placement margin, fixture\n")


out = Path(sys.argv[1])
shutil.rmtree(out, ignore_errors=True)
write(out / "good", GOOD)
write(out / "missing_cts", GOOD, lambda stage, text: None if stage == "cts" else text)
write(out / "unparsable_grt", GOOD, lambda stage, text: text.replace("wns_ns=0.301", "wns_ns=0.3O1") if stage == "grt" else text)
write(out / "extra_field", GOOD, lambda stage, text: text.replace(" corner=slow", " corner=slow hold_ns=0.02") if stage == "pdn" else text)
write(out / "missed_route", GOOD, lambda stage, text: text.replace("wns_ns=0.260", "wns_ns=0.150") if stage == "route" else text)
write(out / "low_margin_cts", GOOD, lambda stage, text: line("cts", "margin_cts", 3, 0.512, 0.0) if stage == "cts" else text)
write(out / "relaxed_period", GOOD, lambda stage, text: line("synth", "margin_synth", 20, 1.882, 0.0, 8.0) if stage == "synth" else text)
write(out / "no_margin_place", GOOD, lambda stage, text: line("place", "margin_place", None, 0.321, 0.0) if stage == "place" else text)
write(out / "fast_corner", GOOD, lambda stage, text: text.replace("corner=slow", "corner=fast") if stage == "final" else text)
write(out / "missed_grt", GOOD, lambda stage, text: text.replace("wns_ns=0.301", "wns_ns=0.150") if stage == "grt" else text)
write(out / "fast_corner_grt", GOOD, lambda stage, text: text.replace("corner=slow", "corner=fast") if stage == "grt" else text)
for folder in sorted(out.iterdir()):
    print(folder)
