# One ECO check log with a hold miss at FF in capture
s/^flow: check capture FF setup \(.*\), hold 4\.6 ps (0 failing)$/flow: check capture FF setup \1, hold -1.2 ps (3 failing)/
