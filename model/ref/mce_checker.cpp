#include "mce_model.h"

#include <cstdio>

namespace mce {

namespace {

// the replay ring holds 1024 records of a port, so this covers any replay
const size_t history_depth = 4096;

// a replay runs up to the newest record, so its window is bounded only by the next number
const uint32_t open_end = 0xFFFFFFFFu;

bool replaying(const Checker::SessionTrack& track) {
  return track.replay_next < track.replay_end && track.replay_next < track.next_sequence;
}

std::string hex32(uint32_t v) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", v);
  return text;
}

}

Checker::Checker(BookModel& model) : model_(model) {}

void Checker::core_reset() {
  pull();
  clear();
}

void Checker::clear() {
  for (SessionTrack& track : sessions_) track = SessionTrack();
  order_pending_.clear();
  id_order_.clear();
  last_update_.clear();
  md_sequence_ = 1;
}

bool Checker::fail(const std::string& text) {
  errors_.push_back(text);
  return false;
}

const std::string& Checker::first_error() const {
  static const std::string none;
  return errors_.empty() ? none : errors_.front();
}

void Checker::pull() {
  for (Expected& e : model_.take_expected()) {
    SessionTrack& track = sessions_[e.record.session & 63];
    switch (e.control) {
    case 4:
      clear();
      break;
    case 3:
      // a request during a running replay is ignored, because that replay reaches the newest record
      if (replaying(track)) break;
      track.replay_next = e.replay_first == 0 ? 1 : e.replay_first;
      track.replay_end = e.replay_count == 0 || track.replay_next >= track.next_sequence ? track.replay_next : open_end;
      break;
    default:
      if (e.control == 0 && e.order != 0 && !e.summary) order_pending_[e.order].push_back(e.serial);
      track.pending[e.serial] = e;
    }
  }
}

std::string Checker::expected_text(const Expected& e) const {
  Record r = e.record;
  std::string suffix;
  if (e.order != 0) {
    const Order* o = model_.order(e.order);
    if (o != nullptr && o->bound)
      r.word8 = o->design_id;
    else
      suffix = " (order ID not yet bound)";
    if (o != nullptr) suffix += " [model order " + std::to_string(e.order) + " ref " + std::to_string(o->client_ref) + "]";
  }
  if (e.control == 1) suffix += " [next_out is own sequence + 1, replay from " + std::to_string(e.replay_first) + "]";
  std::string text = r.text();
  size_t at = text.find(" seq=0");
  if (at != std::string::npos) text.erase(at, 6);
  return text + suffix;
}

std::string Checker::pending_text(int session) const {
  const SessionTrack& track = sessions_[size_t(session)];
  std::string text;
  int shown = 0;
  for (const auto& entry : track.pending) {
    if (shown == 8) {
      text += "\n    ... " + std::to_string(track.pending.size() - 8) + " more";
      break;
    }
    text += "\n    " + expected_text(entry.second);
    shown++;
  }
  return text.empty() ? " none" : text;
}

bool Checker::resolves(const Expected& e, const Record& r) const {
  const Record& x = e.record;
  if (x.type != r.type || x.session != r.session || x.reason != r.reason || r.byte3 != 0 || x.word12 != r.word12)
    return false;
  if (e.order == 0) return x.word8 == r.word8;
  const Order* o = model_.order(e.order);
  return o != nullptr && o->bound && o->design_id == r.word8;
}

void Checker::consume(int session, uint64_t serial) {
  SessionTrack& track = sessions_[size_t(session)];
  auto found = track.pending.find(serial);
  if (found == track.pending.end()) return;
  uint64_t number = found->second.order;
  bool summary = found->second.summary;
  track.pending.erase(found);
  if (number == 0 || summary) return;

  auto& queue = order_pending_[number];
  if (!queue.empty() && queue.front() == serial) queue.pop_front();
  if (queue.empty()) {
    order_pending_.erase(number);
    const Order* o = model_.order(number);
    if (o != nullptr && o->done && o->bound) model_.forget(number);
  }
}

bool Checker::record(int port, const uint8_t* bytes) { return record(port, Record::decode(bytes)); }

bool Checker::record(int port, const Record& r) {
  pull();
  checked_++;
  std::string context = "port " + std::to_string(port) + ", design record " + r.text();

  if (r.session > 63 || (r.session >> 4) != port)
    return fail(context + ": session does not belong to the port");
  if (r.byte3 != 0) return fail(context + ": byte 3 not zero");
  SessionTrack& track = sessions_[r.session];

  if (r.type == REC_HEARTBEAT) {
    if (r.sequence != track.next_sequence)
      return fail(context + ": heartbeat carries " + std::to_string(r.sequence) + ", next sequence number is " +
                  std::to_string(track.next_sequence));
    if (r.reason != 0 || r.word8 != 0 || r.word12 != 0) return fail(context + ": heartbeat body not zero");
    return true;
  }

  // login accepted and the reject 15 that precedes a replay carry a number without consuming it
  if (r.type == REC_LOGIN_ACK) {
    if (r.sequence != track.next_sequence)
      return fail(context + ": login accepted carries " + std::to_string(r.sequence) + ", next sequence number is " +
                  std::to_string(track.next_sequence));
    return match(r.session, r, context);
  }
  if (r.type == REC_REJECT && r.reason == RJ_REPLAY_RANGE && r.word8 == 0 && replaying(track) &&
      r.sequence >= track.replay_next && r.sequence <= track.next_sequence) {
    track.replay_next = r.sequence;
    if (r.sequence == track.next_sequence) track.replay_end = r.sequence;
    return true;
  }

  if (r.sequence < track.next_sequence && r.sequence != 0) {
    if (r.sequence != track.replay_next || r.sequence >= track.replay_end)
      return fail(context + ": sequence number " + std::to_string(r.sequence) + " repeated outside a replay (next " +
                  std::to_string(track.next_sequence) + ", replay window " + std::to_string(track.replay_next) +
                  " to " + std::to_string(track.replay_end) + ")");
    if (r.sequence < track.history_first)
      return fail(context + ": replay of a record older than the checker keeps");
    const Record& original = track.history[r.sequence - track.history_first];
    if (!(original == r)) return fail(context + ": replay differs from the original " + original.text());
    track.replay_next++;
    return true;
  }
  if (r.sequence != track.next_sequence) {
    std::string text = context + ": sequence number " + std::to_string(r.sequence) + ", expected " +
                       std::to_string(track.next_sequence);
    track.next_sequence = r.sequence + 1;
    return fail(text);
  }

  // records stamped during a replay are sent only by the replay, after the older ones
  if (replaying(track))
    return fail(context + ": new record while the replay has sent only up to " +
                std::to_string(track.replay_next - 1));
  track.replay_end = track.replay_next;
  track.history.push_back(r);
  if (track.history.size() > history_depth) {
    track.history.pop_front();
    track.history_first++;
  }
  track.next_sequence++;
  return match(r.session, r, context);
}

bool Checker::match(int s, const Record& r, const std::string& context) {
  SessionTrack& track = sessions_[size_t(s)];

  // acknowledgement binds the order ID
  if (r.type == REC_ACK) {
    for (auto& entry : track.pending) {
      Expected& e = entry.second;
      if (e.control != 0 || e.record.type != REC_ACK || e.record.word12 != r.word12 || r.reason != 0) continue;
      const Order* o = model_.order(e.order);
      if (o == nullptr) continue;

      // a walker cancel can bind the order before its acknowledgement arrives
      if (o->bound) {
        if (o->design_id != r.word8) continue;
        id_order_[r.word8] = e.order;
        consume(s, entry.first);
        return true;
      }
      std::string error;
      if (!model_.bind(e.order, r.word8, error)) return fail(context + ": " + error);
      id_order_[r.word8] = e.order;
      consume(s, entry.first);
      return true;
    }
    return fail(context + ": no acknowledgement with this client reference is expected; pending:" + pending_text(s));
  }

  if (r.type == REC_LOGIN_ACK) {
    for (auto& entry : track.pending) {
      Expected& e = entry.second;
      if (e.control != 1 || e.record.word8 != r.word8 || r.reason != 0) continue;
      if (r.word12 != r.sequence)
        return fail(context + ": next outbound sequence number should be " + std::to_string(r.sequence));
      track.replay_next = e.replay_first;
      track.replay_end = e.replay_first == 0 || e.replay_first >= r.sequence ? 0 : open_end;
      consume(s, entry.first);
      return true;
    }
    return fail(context + ": unexpected login accepted; pending:" + pending_text(s));
  }

  // a walk cancel record carries two walker cancels of the session, in order, without
  // their quantities
  if (r.type == REC_WALK_CANCEL) {
    if (r.reason != CX_KILL && r.reason != CX_CLIENT_LOGOUT)
      return fail(context + ": walk cancel record with reason " + std::to_string(r.reason));
    return match_walker_cancel(s, r.word8, r.reason, context) && match_walker_cancel(s, r.word12, r.reason, context);
  }

  // a walk cancel block carries three to six, filled from the first, the rest zero;
  // no order ID is zero, because node 0 is never allocated
  if (r.type == REC_WALK_BLOCK) {
    if (r.reason != CX_KILL && r.reason != CX_CLIENT_LOGOUT)
      return fail(context + ": walk cancel block with reason " + std::to_string(r.reason));
    const uint32_t ids[6] = {r.word8, r.word12, r.more[0], r.more[1], r.more[2], r.more[3]};
    size_t count = 0;
    while (count < 6 && ids[count] != 0) count++;
    if (count < 3) return fail(context + ": walk cancel block with " + std::to_string(count) + " order IDs");
    for (size_t k = count; k < 6; k++)
      if (ids[k] != 0) return fail(context + ": walk cancel block with an order ID after a zero field");
    for (size_t k = 0; k < count; k++)
      if (!match_walker_cancel(s, ids[k], r.reason, context)) return false;
    return true;
  }

  if (r.type == REC_FILL || r.type == REC_CANCEL) {
    bool named = false;
    std::string out_of_order;
    for (auto& entry : track.pending) {
      const Expected& e = entry.second;
      if (e.order == 0 || e.summary) continue;
      const Order* o = model_.order(e.order);
      if (o == nullptr || !o->bound || o->design_id != r.word8) continue;
      named = true;
      auto queue = order_pending_.find(e.order);
      if (queue == order_pending_.end() || queue->second.empty()) continue;
      if (queue->second.front() != entry.first) {
        if (resolves(e, r) && out_of_order.empty()) {
          auto first = track.pending.find(queue->second.front());
          out_of_order = first == track.pending.end() ? std::string("?") : expected_text(first->second);
        }
        continue;
      }
      if (resolves(e, r)) {
        consume(s, entry.first);
        return true;
      }
    }
    if (!out_of_order.empty())
      return fail(context + ": out of order for its order, the model expects first " + out_of_order);
    if (named) return fail(context + ": does not match the next record of its order; pending:" + pending_text(s));
    for (auto& entry : track.pending) {
      const Expected& e = entry.second;
      const Order* o = e.order != 0 ? model_.order(e.order) : nullptr;
      if (o != nullptr && !o->bound && e.record.type == r.type && e.record.word12 == r.word12)
        return fail(context + ": arrives before the acknowledgement of its order; pending:" + pending_text(s));
    }
    auto previous = id_order_.find(r.word8);
    if (previous != id_order_.end() && order_pending_.count(previous->second) == 0) {
      const Order* o = model_.order(previous->second);
      if (o == nullptr || o->done)
        return fail(context + ": arrives after the final fill or cancel of its order");
    }
    return fail(context + ": unexpected; pending:" + pending_text(s));
  }

  for (auto& entry : track.pending) {
    const Expected& e = entry.second;
    if (e.control != 0) continue;
    if (e.summary != (r.type == REC_SUMMARY)) continue;
    if (resolves(e, r)) {
      // the completion record follows the execution summaries of its login
      if (r.type == REC_COMPLETION)
        for (const auto& other : track.pending)
          if (other.second.summary && other.first < entry.first)
            return fail(context + ": completion ahead of the execution summary " + expected_text(other.second));
      consume(s, entry.first);
      return true;
    }
  }
  return fail(context + ": unexpected; pending:" + pending_text(s));
}

bool Checker::match_walker_cancel(int s, uint32_t order_id, uint8_t reason, const std::string& context) {
  SessionTrack& track = sessions_[size_t(s)];
  for (auto& entry : track.pending) {
    const Expected& e = entry.second;
    if (!e.walker || e.record.reason != reason) continue;
    const Order* o = model_.order(e.order);
    if (o == nullptr || !o->bound || o->design_id != order_id) continue;
    auto queue = order_pending_.find(e.order);
    if (queue == order_pending_.end() || queue->second.empty() || queue->second.front() != entry.first) {
      auto first = queue == order_pending_.end() || queue->second.empty() ? track.pending.end()
                                                                            : track.pending.find(queue->second.front());
      return fail(context + ": walker cancel of " + hex32(order_id) + " out of order for its order, the model expects first " +
                  (first == track.pending.end() ? std::string("?") : expected_text(first->second)));
    }
    consume(s, entry.first);
    return true;
  }
  return fail(context + ": names " + hex32(order_id) + ", an order that was not walked; pending:" + pending_text(s));
}

bool Checker::market_data(const uint8_t bytes[16]) { return market_data(Record::decode(bytes)); }

bool Checker::market_data(const Record& r) {
  pull();
  updates_++;
  std::string context = "market data record " + r.text();
  if (r.type != REC_LEVEL) return fail(context + ": not a level update");
  if (r.session != 0 || r.byte3 != 0 || r.reason > 1) return fail(context + ": bytes 1 to 3 malformed");
  if (r.sequence != md_sequence_) {
    std::string text = context + ": sequence number expected " + std::to_string(md_sequence_);
    md_sequence_ = r.sequence + 1;
    return fail(text);
  }
  md_sequence_++;
  int instrument = int(r.word8 >> 16);
  if (instrument >= model_.geometry().instruments) return fail(context + ": instrument out of range");
  last_update_[BookModel::level_key(instrument, r.reason, r.word8 & 0xFFFF)] = r.word12;
  return true;
}

bool Checker::finish() {
  pull();
  for (const std::string& text : model_.faults()) fail("model: " + text);

  for (int s = 0; s < SESSIONS; s++) {
    const SessionTrack& track = sessions_[size_t(s)];
    int missing = 0;
    std::string text;
    for (const auto& entry : track.pending) {
      if (missing < 8) text += "\n    " + expected_text(entry.second);
      missing++;
    }
    if (missing > 0)
      fail("session " + std::to_string(s) + ": " + std::to_string(missing) + " expected records never arrived:" + text);
  }

  for (const auto& entry : model_.touched_levels()) {
    uint32_t key = entry.first;
    std::string level = "level instrument " + std::to_string(key >> 17) + " side " + std::to_string((key >> 16) & 1) +
                        " price " + std::to_string(key & 0xFFFF);
    auto seen = last_update_.find(key);
    if (seen == last_update_.end())
      fail(level + ": no update seen, model total " + std::to_string(entry.second));
    else if (seen->second != entry.second)
      fail(level + ": last update " + std::to_string(seen->second) + ", model total " + std::to_string(entry.second));
  }
  for (const auto& entry : last_update_) {
    if (model_.touched_levels().count(entry.first) == 0)
      fail("level instrument " + std::to_string(entry.first >> 17) + " side " + std::to_string((entry.first >> 16) & 1) +
           " price " + std::to_string(entry.first & 0xFFFF) + ": update " + hex32(entry.second) +
           " for a level the model never changed");
  }
  return ok();
}

}
