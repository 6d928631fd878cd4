# Settings of the release proof kariba_chip_26
. "$ROOT/tests/mutants/kariba_chip_26.conf"
