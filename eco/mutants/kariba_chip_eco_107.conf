# Settings of the release proof kariba_chip_106
. "$ROOT/tests/mutants/kariba_chip_106.conf"
