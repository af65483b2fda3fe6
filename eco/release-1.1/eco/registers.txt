# the registers whose next state the RTL patch changes: the window
# control's event counters of every port and the report store's drop count
gen_window[*].u_window_control.completed_q[*]*
gen_window[*].u_window_control.dropped_q[*]*
gen_window[*].u_window_control.strobe_errors_q[*]*
gen_window[*].u_window_control.list_lost_q[*]*
gen_window[*].u_window_control.queue_full_count_q[*]*
u_report_store.dropped_q[*]*
