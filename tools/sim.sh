#!/bin/sh
# Simulator entry for unit benches: arguments are the simulator's own.
exec poppy sim "$@"
