# Test input: a grade outline 0.27 um taller than the released one, which the floorplan check must
# refuse. The check reads only this line of a level's settings.
set grade_die_area {0 0 136.242 272.70}
