# Settings of the release proof kariba_chip_11
. "$ROOT/tests/mutants/kariba_chip_11.conf"
