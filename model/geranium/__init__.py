"""Bit-exact reference model of the Geranium-PUCCH receiver."""
