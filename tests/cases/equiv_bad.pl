#!/usr/bin/env perl
# Bad netlist for the equivalence check

use strict;
use warnings;

my ($file) = @ARGV;
die "usage: $0 NETLIST > BAD_NETLIST\n" unless defined $file;
open my $in, '<', $file or die "$file: $!\n";
my $text = do { local $/; <$in> };
close $in;

# Read the pins of every instance
my $name_pattern = qr/\\\S+|[A-Za-z_][\w\$]*/;
my @instances;
while ($text =~ /^\s*(sg13g2_\w+)\s+($name_pattern)\s*\((.*?)\)\s*;/msg) {
  my ($cell, $name, $body) = ($1, $2, $3);
  my %pins;
  $pins{$1} = $2 while $body =~ /\.(\w+)\s*\(\s*([^()]*?)\s*\)/g;
  push @instances, { cell => $cell, name => $name, pins => \%pins };
}
my @gates = grep { $_->{cell} eq 'sg13g2_slgcp_1' } @instances;
die "equiv_bad: no sg13g2_slgcp_1 in $file\n" unless @gates;
printf STDERR "equiv_bad: %d instances, %d clock gates\n", scalar @instances, scalar @gates;

# Follow buffers back to the net that they repeat
my %buffered;
for my $instance (grep { $_->{cell} =~ /^sg13g2_buf_/ } @instances) {
  $buffered{$instance->{pins}{X}} = $instance->{pins}{A};
}
sub source {
  my ($net) = @_;
  $net = $buffered{$net} while exists $buffered{$net};
  return $net;
}

# Rewrite one pin of one instance
sub move_pin {
  my ($instance, $pin, $net) = @_;
  my $name = quotemeta $instance->{name};
  $text =~ s/(^\s*$instance->{cell}\s+$name\s*\((?:(?!\);).)*?\.$pin\s*\()\s*[^()]*?\s*\)/$1$net)/ms
    or die "equiv_bad: could not rewrite $instance->{name}/$pin\n";
  print STDERR "equiv_bad: $instance->{name}/$pin moved from $instance->{pins}{$pin} to $net\n";
}

# Give the first gate the enable of a gate that differs from it
my $first = $gates[0];
my ($other) = grep { source($_->{pins}{GATE}) ne source($first->{pins}{GATE}) } @gates[1 .. $#gates];
die "equiv_bad: every gate shares the enable of $first->{name}\n" unless $other;
move_pin($first, 'GATE', $other->{pins}{GATE});

print $text;
