# Takes clusters 10 to 19 off the spares of a copy of a level's DEF, by renaming their cells.
s/\bspare_1\([0-9]\)_/moved_1\1_/g
