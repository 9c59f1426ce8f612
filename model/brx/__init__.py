"""Bit-exact reference model of the brx burst receiver."""
