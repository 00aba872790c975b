"""Bit-exact reference model of the Apalis-ILF filter chain."""
