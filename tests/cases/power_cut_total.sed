# Drop the total row of a power report
/^Total /d
