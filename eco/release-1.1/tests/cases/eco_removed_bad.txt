_12013_
_12014_
_99999_
