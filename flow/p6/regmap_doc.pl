# The specification's register map with the six-processor derivative's reset values of TILE_INFO and INFO, as its
# last section gives them; each substitution must be made exactly once, in the text before that section
local $/;
my $text = <STDIN>;
my ($head, $tail) = split(/^(?=Six-processor derivative\n)/m, $text, 2);
die "regmap: no section 'Six-processor derivative'\n" unless defined $tail;
($head =~ s/- 0x1240 \+ node/- 0x1260 + node/g) == 1 or die "regmap: no single TILE_INFO reset value\n";
($head =~ s/- 0x1EC0_1208/- 0x1EC6_1208/g) == 1 or die "regmap: no single INFO reset value\n";
($head =~ s/reads ``0x1EC0``/reads ``0x1EC6``/g) == 1 or die "regmap: no single ID text\n";
print $head, $tail;
