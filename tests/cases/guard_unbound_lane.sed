# The report is bound to lane, which stands below the top once for each lane.
s/^bind `BERT_TOP bist_guard_report /bind lane bist_guard_report /
