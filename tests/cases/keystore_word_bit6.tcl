#!/usr/bin/env tclsh
# Bad input for the key-store word probe: a copy of the key store whose queue
# drain writes every key with address bit 6 set, into words that no level owns
# at four levels.
#
#   tclsh tests/cases/keystore_word_bit6.tcl build/levels4/src/rtl/hhd_keystore.sv build/levels4/checks/keystore_words/bad/hhd_keystore.sv
#
# The export still reads the words with bit 6 clear, so the testbench will
# likely fail too, but the probe must name the stray writes.

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set drain {write_address = write_address | {head_half[level], 3'(level), head_slot[level]};}
set stray {write_address = write_address | {head_half[level], 3'(level) | 3'b100, head_slot[level]};}

if {[string first $drain $text] < 0} {
  puts stderr "drain address not found in $source"
  exit 1
}
set text [string map [list $drain $stray] $text]

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "drain writes with address bit 6 set in $target"
