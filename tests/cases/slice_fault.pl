# Planted fault in the routed slice

# The AND gate whose output is loaded into register event_hit becomes an OR gate of the same
# drive and threshold voltage, so event_hit pulses on every cycle out of reset. Buffers that
# the layout placed between the gate and the register are followed. Usage: perl this_file
# netlist.v > faulty.v. The script stops with an error when the gate is not where it is
# expected, so the fault is never silently left out.

use strict;
use warnings;

local $/;
my @statements = split /(?<=;)/, <>;
my $register = 'event_hit';

# Index the instances by name and by the net at their Y pin
my (%by_name, %by_output);
for my $index (0 .. $#statements) {
  next unless $statements[$index] =~ /^\s*(\w+)\s+(\\\S+|[\w\$]+)\s*\((.*)\)\s*;$/s;
  my ($cell, $instance, $pins) = ($1, $2, $3);
  $by_name{$instance} = [$index, $cell, $pins];
  $by_output{$1} = $instance if $pins =~ /\.Y\(\s*([^()\s]+)\s*\)/;
}

# Find the net at the register's D pin
my ($found) = grep { /^\\?\Q$register\E\$\w+$/ } keys %by_name
  or die "slice_fault: register $register not found\n";
my ($net) = $by_name{$found}[2] =~ /\.D\(\s*([^()\s]+)\s*\)/
  or die "slice_fault: register $register has no D pin\n";

# Step back over buffers to the gate that drives the net
my $instance;
for (1 .. 16) {
  $instance = $by_output{$net} or die "slice_fault: no gate drives $net\n";
  last unless $by_name{$instance}[1] =~ /^BUF/;
  ($net) = $by_name{$instance}[2] =~ /\.A\(\s*([^()\s]+)\s*\)/
    or die "slice_fault: buffer $instance has no input\n";
}

# Turn the AND gate into an OR gate
my ($index, $cell) = @{$by_name{$instance}};
my ($size, $vt) = $cell =~ /^AND2(x\w+?)_ASAP7_75t_(\w+)$/
  or die "slice_fault: $instance is $cell, not a two-input AND gate\n";
my $faulty = "OR2${size}_ASAP7_75t_$vt";
$statements[$index] =~ s/^(\s*)\Q$cell\E(?=\s)/$1$faulty/
  or die "slice_fault: $instance could not be changed\n";
print STDERR "slice_fault: $instance changed from $cell to $faulty\n";
print @statements;
