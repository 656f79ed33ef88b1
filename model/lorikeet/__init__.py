"""Bit-exact reference model of the Lorikeet-CCA block."""
