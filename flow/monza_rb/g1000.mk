# the 1 GHz grade: A0's outline, pins and macro places, laid out afresh at 1.000 ns
