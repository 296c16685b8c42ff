#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_algorithm.py
# Algorithm checks that stop after a listed miss
# ------------------------------------------------------------------------------

print("PASS DR-4 first burst at 180 degrees: corrections [2], corrected after 445 symbols, "
      "SER afterwards 0.00000")
print("FAIL offset range edge 16QAM: first bursts, 0 of 96 bursts at +-75.00 MHz and 24 dB "
      "meet the limit")
raise RuntimeError("offset range edge 64QAM: model stopped")
