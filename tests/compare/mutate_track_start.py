#!/usr/bin/env python3
# ==========================================================================
# mutate_track_start.py  Lane mutant 30 of release 4.0's sign-off draw
# ==========================================================================
"""Writes a copy of the track start in which the metric of lag 9, taken
through the first pair of quarter 2, loses bit 2, as sign-off's mutant 30
does at the select's high input."""
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
line = "      assign pair[0] = pick(member[0], member[1]);"
if text.count(line) != 1:
    sys.exit("mutate_track_start: the first pair's select was not found once")
text = text.replace(line, """      candidate_t mutant_high;
      always_comb begin
        mutant_high = member[1];
        if (index == 2) mutant_high.metric[2] = 1'b0;
      end
      assign pair[0] = high_wins(member[0].present, member[0].metric, member[1].present, member[1].metric)
                     ? mutant_high : member[0];""")
target.write_text(text)
