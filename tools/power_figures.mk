# Leakage of the lane, the top's own cells and the flat chip runs in laypnr's
# timer, one session for each level and corner.
power_figures_run = python3 scripts/power_figures.py --timer "$(PNR) -exit"
