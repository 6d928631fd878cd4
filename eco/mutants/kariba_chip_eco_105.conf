# Settings of the release proof kariba_chip_103
. "$ROOT/tests/mutants/kariba_chip_103.conf"
