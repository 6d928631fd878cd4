# Simulation checks of the project, included by the Makefile
