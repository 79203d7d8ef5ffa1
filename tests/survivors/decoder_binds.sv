bind polar_sequencer survivor_sequencer_check u_survivor_check (.*);
bind polar_decoder survivor_decoder_check u_survivor_check (.*);
bind polar_metric survivor_metric_check u_survivor_check (.*);
