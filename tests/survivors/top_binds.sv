bind cmap_link survivor_cmap_check u_survivor_check (.*);
bind dmrs_estimator survivor_dmrs_check u_survivor_check (.*);
bind ingress survivor_ingress_check u_survivor_check (.*);
