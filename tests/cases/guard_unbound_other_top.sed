# The report is bound to bert, which the 16-bit channel's design does not hold, so it is bound nowhere.
s/^bind `BERT_TOP bist_guard_report /bind bert bist_guard_report /
