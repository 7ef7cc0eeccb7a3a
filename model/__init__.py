"""Bit-exact reference model of the crosstalk canceller."""
