# Copies the targets file with the SLVT share cut to 5%, for a failing run of scripts/vt_share.tcl.
file mkdir build/flat/cases
set channel [open signoff/targets.toml]
set text [read $channel]
close $channel
regsub -all -line {^slvt_share_pct = [0-9.]+} $text {slvt_share_pct = 5} text
set channel [open build/flat/cases/targets.toml w]
puts -nonewline $channel $text
close $channel
