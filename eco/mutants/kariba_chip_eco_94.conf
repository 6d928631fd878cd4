# Settings of the release proof kariba_chip_93
. "$ROOT/tests/mutants/kariba_chip_93.conf"
