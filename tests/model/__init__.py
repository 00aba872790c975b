"""Checks of the reference model against hand-worked cases."""
