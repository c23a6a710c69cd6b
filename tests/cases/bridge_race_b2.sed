# A new request launched before the acknowledge of the last one is seen low
s/ && core_up_sync && !acknowledge_sync;/ \&\& core_up_sync;/
