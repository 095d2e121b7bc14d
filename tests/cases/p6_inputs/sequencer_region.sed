# Six-processor sequencer region two um narrower
s/^SEQUENCER_REGION := 26 12$/SEQUENCER_REGION := 24 12/
