# Flat timing of the top and both lanes runs in laypnr's timer. It reads each
# lane's SPEF under its instance (read_spef -path) and joins the nets that
# cross a lane's pins, in under a minute a session. OpenSTA's sta left 1,572
# such drivers annotated in part and took five and a half minutes.
flat_timing_run = python3 scripts/flat_timing.py --timer "$(PNR) -exit"
