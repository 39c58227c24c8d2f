# Lane input arrivals run in the layout tool's timer, which reads each lane's
# SPEF under its instance as flat timing does. A flat session took 25 s and
# a lane session 5 s.
lane_budgets_run = python3 scripts/lane_budgets.py --timer "$(PNR) -exit"
