#include "bedrock/payload.h"

#include <algorithm>

namespace bedrock {

int64_t pair_byte_offset_ps(int t) {
    const int k = t / 2;
    return (kPilotLength + 4 * k / 3) * kSymbolPs;
}

uint32_t crc32(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

bool fcs_ok(const std::vector<uint8_t> &frame) {
    if (frame.size() < 4) return false;
    const size_t n = frame.size() - 4;
    const uint32_t crc = crc32(frame.data(), n);
    for (int i = 0; i < 4; ++i)
        if (frame[n + i] != static_cast<uint8_t>(crc >> (8 * i))) return false;
    return true;
}

// Ingress

Ingress::Ingress(const IngressConfig &config) : config_(config) { reset(); }

void Ingress::reset() {
    pending_.clear();
    next_pending_ = 0;
    active_.clear();
    head_ready_ps_ = 0;
    air_frame_ = 0;
    records_.clear();
    counters_ = {};
}

void Ingress::push(const EthFrame &frame) {
    pending_.push_back(frame);
    IngressRecord record;
    record.sfd_ps = frame.sfd_ps;
    record.length = static_cast<int>(frame.bytes.size());
    records_.push_back(record);
}

int64_t Ingress::arrived(const Entry &entry, int64_t time_ps) const {
    if (time_ps < entry.sfd_ps) return 0;
    return std::min<int64_t>(entry.length, (time_ps - entry.sfd_ps) / kEthBytePs);
}

// Bytes the framer has taken by this time, each at its own take time
int64_t Ingress::taken(const Entry &entry, int64_t time_ps) {
    int64_t count = 0;
    for (const Chunk &chunk : entry.chunks) {
        if (chunk.frame_ps + pair_byte_offset_ps(chunk.first + chunk.length - 1) <= time_ps) {
            count += chunk.length;
            continue;
        }
        for (int i = 0; i < chunk.length && chunk.frame_ps + pair_byte_offset_ps(chunk.first + i) <= time_ps; ++i) ++count;
    }
    return count;
}

void Ingress::admit(int64_t time_ps) {
    while (next_pending_ < pending_.size() && pending_[next_pending_].sfd_ps <= time_ps) {
        const size_t index = next_pending_++;
        EthFrame &frame = pending_[index];
        IngressRecord &record = records_[index];
        ++counters_.frames;

        // A frame is refused at its delimiter unless a whole 9,216 bytes still fit. Admission runs at the
        // next chunk decision, so the chunk before it may be only partly taken at the delimiter.
        int64_t fill = 0;
        for (const Entry &entry : active_) {
            if (entry.length < kFrameMin && entry.sfd_ps + entry.length * kEthBytePs <= frame.sfd_ps) continue;
            fill += std::min<int64_t>(arrived(entry, frame.sfd_ps), entry.bytes.size()) - taken(entry, frame.sfd_ps);
        }
        if (fill > config_.fifo_bytes - kFrameMax) {
            record.fate = IngressFate::overflow;
            ++counters_.overflow;
            frame.bytes.clear();
            continue;
        }

        Entry entry;
        entry.length = static_cast<int>(frame.bytes.size());
        entry.bytes.assign(frame.bytes.begin(), frame.bytes.begin() + std::min(entry.length, kFrameMax));
        entry.sfd_ps = frame.sfd_ps;
        entry.record = index;
        frame.bytes.clear();
        if (entry.length < kFrameMin) {
            record.fate = IngressFate::runt;
            ++counters_.runts;
        } else if (entry.length > kFrameMax) {
            ++counters_.oversize;
        } else {
            record.fcs_good = fcs_ok(entry.bytes);
            if (!record.fcs_good) ++counters_.fcs_errors;
        }
        active_.push_back(std::move(entry));
    }
}

Ingress::Entry *Ingress::head(int64_t time_ps) {
    while (!active_.empty() && active_.front().done) active_.erase(active_.begin());
    for (Entry &entry : active_) {
        if (entry.done) continue;
        if (entry.length < kFrameMin) {
            // A runt is known at its end, before any chunk of it could start
            if (entry.sfd_ps + entry.length * kEthBytePs <= time_ps) {
                entry.done = true;
                continue;
            }
        }
        return &entry;
    }
    return nullptr;
}

void Ingress::pair(uint8_t out[kPairBytes]) {
    const int64_t base = air_frame_start_ps(air_frame_);
    int p = 0;
    while (p < kPairBytes) {
        const int64_t now = base + pair_byte_offset_ps(p);
        admit(now);
        Entry *entry = head(now);
        const int room = kPairBytes - p;
        int used = 0;

        if (entry != nullptr && entry->length >= kFrameMin) {
            const int stored = static_cast<int>(entry->bytes.size());
            const int64_t raw = arrived(*entry, now);
            const bool cut = entry->length > kFrameMax;
            const bool end_known = cut ? raw > kFrameMax : raw == entry->length;
            const int present = static_cast<int>(std::min<int64_t>(raw, stored)) - entry->sent;
            const int remaining = stored - entry->sent;
            const bool first = !entry->started;
            const int header_bytes = first ? 3 : 1;
            IngressRecord &record = records_[entry->record];

            if (cut && entry->sent == kFrameMax) {
                if (end_known) {
                    out[p] = kCutHeader;
                    used = 1;
                    ++counters_.chunks;
                    ++counters_.forwarded;
                    record.fate = IngressFate::cut;
                    entry->done = true;
                    head_ready_ps_ = now;
                } else {
                    ++counters_.stalls;
                }
            } else if (first && p == 0) {
                // A first chunk never starts a pair, so the egress can tell chunk types apart
            } else if (room < header_bytes + 1) {
                // Too little room left, the pair ends with idle bytes
            } else if (!end_known && present < kChunkMax) {
                if (!first) ++counters_.stalls;
            } else {
                const int length = std::min({kChunkMax, room - header_bytes, end_known ? remaining : present});
                const bool last = end_known && !cut && length == remaining;
                out[p] = static_cast<uint8_t>((last ? 0x80 : 0x00) | length);

                if (first) {
                    const int64_t start = std::max(entry->sfd_ps, head_ready_ps_);
                    const int64_t take = base + pair_byte_offset_ps(p + 3);
                    const int64_t wait = std::min<int64_t>(0xFFFF, (take - start) / kWaitLsbPs);
                    out[p + 1] = static_cast<uint8_t>(wait >> 8);
                    out[p + 2] = static_cast<uint8_t>(wait);
                    record.start_ps = start;
                    record.first_take_ps = take;
                    record.wait = static_cast<uint16_t>(wait);
                    record.first_air_frame = air_frame_;
                    record.first_pair_byte = p + 3;
                    entry->started = true;
                }

                std::copy(entry->bytes.begin() + entry->sent, entry->bytes.begin() + entry->sent + length,
                          out + p + header_bytes);
                entry->sent += length;
                entry->chunks.push_back({base, p + header_bytes, length});
                used = header_bytes + length;
                ++counters_.chunks;
                if (last) {
                    record.fate = IngressFate::forwarded;
                    ++counters_.forwarded;
                    entry->done = true;
                    head_ready_ps_ = base + pair_byte_offset_ps(p + used - 1);
                }
            }
        }

        if (used == 0) {
            out[p] = kIdleHeader;
            used = 1;
            ++counters_.idle_bytes;
        }
        p += used;
    }
    ++air_frame_;
}

// Egress

Egress::Egress(const EgressConfig &config) : config_(config) { reset(); }

void Egress::reset() {
    dropping_ = true;
    in_frame_ = false;
    cut_marker_due_ = false;
    frame_ = {};
    port_free_ps_ = 0;
    done_.clear();
    counters_ = {};
}

std::vector<EgressFrame> Egress::take_frames() {
    std::vector<EgressFrame> frames;
    frames.swap(done_);
    return frames;
}

void Egress::begin(uint16_t wait, int64_t first_ref_ps, int first_pair_byte) {
    frame_ = {};
    frame_.wait = wait;
    frame_.first_pair_byte = first_pair_byte;
    frame_.start_ps = first_ref_ps - int64_t(wait) * kWaitLsbPs;

    // Delimiter on the first clk_sys edge at or after the release time
    const int64_t release = frame_.start_ps + config_.release_delay_ps;
    const int64_t phase = release - config_.sys_phase_ps;
    const int64_t cycles = phase >= 0 ? (phase + kSysCyclePs - 1) / kSysCyclePs : -((-phase) / kSysCyclePs);
    frame_.sfd_ps = config_.sys_phase_ps + cycles * kSysCyclePs;
    if (frame_.sfd_ps < port_free_ps_) {
        ++counters_.late;
        frame_.sfd_ps = port_free_ps_;
    }
    in_frame_ = true;
}

void Egress::finish(EgressEnd end) {
    frame_.end = end;
    if (end == EgressEnd::good) {
        frame_.fcs_good = fcs_ok(frame_.bytes);
        ++counters_.frames;
        if (!frame_.fcs_good) ++counters_.fcs_errors;
    } else {
        // Close with the complement of the right FCS, sent with TX_ER
        const uint32_t crc = ~crc32(frame_.bytes.data(), frame_.bytes.size());
        frame_.error_from = static_cast<int>(frame_.bytes.size());
        for (int i = 0; i < 4; ++i) frame_.bytes.push_back(static_cast<uint8_t>(crc >> (8 * i)));
        frame_.fcs_good = false;
        if (end == EgressEnd::aborted) ++counters_.aborted;
        else ++counters_.cut;
    }
    port_free_ps_ = frame_.sfd_ps + (int64_t(frame_.bytes.size()) + kPortGapBytes + 1) * kEthBytePs;
    done_.push_back(std::move(frame_));
    frame_ = {};
    in_frame_ = false;
}

void Egress::lose(int64_t time_ps) {
    if (in_frame_) {
        if (frame_.sfd_ps <= time_ps) {
            finish(EgressEnd::aborted);
        } else {
            ++counters_.dropped;
            in_frame_ = false;
            frame_ = {};
        }
    }
    cut_marker_due_ = false;
    dropping_ = true;
}

void Egress::lose_lock(int64_t time_ps) { lose(time_ps); }

void Egress::stop(int64_t time_ps) {
    // Cycles from each delimiter to the stop. The MAC takes byte j in delimiter cycle + 2 + j and the
    // aborted end one cycle after the stop, and a preamble starts 8 cycles ahead of its delimiter.
    const int64_t phase = time_ps - config_.sys_phase_ps;
    const int64_t stop_cycle = phase >= 0 ? phase / kSysCyclePs : -((kSysCyclePs - 1 - phase) / kSysCyclePs);
    auto cycles_after = [&](const EgressFrame &frame) { return stop_cycle - (frame.sfd_ps - config_.sys_phase_ps) / kSysCyclePs; };
    auto uncount = [&](const EgressFrame &frame) {
        if (frame.end == EgressEnd::good) {
            --counters_.frames;
            if (!frame.fcs_good) --counters_.fcs_errors;
        } else if (frame.end == EgressEnd::aborted) {
            --counters_.aborted;
        } else {
            --counters_.cut;
        }
    };
    auto abort_at = [&](EgressFrame &frame, int64_t sent) {
        frame.bytes.resize(static_cast<size_t>(sent));
        const uint32_t crc = ~crc32(frame.bytes.data(), frame.bytes.size());
        frame.error_from = static_cast<int>(frame.bytes.size());
        for (int i = 0; i < 4; ++i) frame.bytes.push_back(static_cast<uint8_t>(crc >> (8 * i)));
        frame.end = EgressEnd::aborted;
        frame.fcs_good = false;
        ++counters_.aborted;
    };

    // Finished frames: those whose end word the MAC took before the stop go on as they were
    std::vector<EgressFrame> kept;
    for (EgressFrame &frame : done_) {
        const int64_t after = cycles_after(frame);
        const int64_t data = frame.error_from >= 0 ? frame.error_from : static_cast<int64_t>(frame.bytes.size());
        if (after < -7) {
            uncount(frame);
            ++counters_.dropped;
            continue;
        }
        const int64_t sent = std::max<int64_t>(0, after - 1);
        if (sent <= data) {
            uncount(frame);
            abort_at(frame, sent);
        }
        kept.push_back(std::move(frame));
    }
    done_.swap(kept);

    // The frame in progress, which the parser still writes
    if (in_frame_) {
        const int64_t after = cycles_after(frame_);
        if (after < -7) {
            ++counters_.dropped;
        } else {
            abort_at(frame_, std::min<int64_t>(std::max<int64_t>(0, after - 1), static_cast<int64_t>(frame_.bytes.size())));
            done_.push_back(std::move(frame_));
        }
        frame_ = {};
        in_frame_ = false;
    }
    cut_marker_due_ = false;
    dropping_ = true;
}

void Egress::pair(const uint8_t bytes[kPairBytes], bool ok, int64_t stamp_ps) {
    ++counters_.pairs;
    const int64_t ready = stamp_ps + kDecoderDelayPs;
    if (!ok) {
        ++counters_.pairs_lost;
        lose(ready + pair_byte_offset_ps(0));
        return;
    }

    int p = 0;
    bool after_end = false;   // an idle byte or a last chunk came before, in this pair
    while (p < kPairBytes) {
        const uint8_t header = bytes[p];
        if (header == kIdleHeader) {
            after_end = true;
            ++p;
            continue;
        }
        const bool last = (header & 0x80) != 0;
        const int length = header & 0x7F;
        const bool first = p > 0 && after_end;
        const int header_bytes = first ? 3 : 1;
        const int next = p + header_bytes + length;
        const int64_t header_ready = ready + pair_byte_offset_ps(p);

        if (next > kPairBytes) {
            if (!dropping_) ++counters_.format_errors;
            lose(header_ready);
            return;
        }

        // While dropping, a first chunk starts a frame. Continuation chunks and the cut marker
        // belong to a frame whose start was lost.
        if (dropping_ && first && length > 0) {
            dropping_ = false;
        } else if (dropping_) {
            ++counters_.chunks_dropped;
            if (last) dropping_ = false;
            after_end = last;
            p = next;
            continue;
        }

        // The cut marker in a frame that has not reached 9,216 bytes: the ingress was reset under
        // it, and the frame leaves cut, closed with TX_ER, as the reset table has it
        if (!cut_marker_due_ && !first && in_frame_ && header == kCutHeader) {
            finish(EgressEnd::cut);
            after_end = true;
            p = next;
            continue;
        }

        // Chunk against the frame state
        bool fits;
        if (cut_marker_due_) fits = header == kCutHeader;
        else if (first) fits = !in_frame_ && length > 0;
        else fits = in_frame_ && header != kCutHeader && int(frame_.bytes.size()) + length <= kFrameMax;
        if (!fits) {
            ++counters_.format_errors;
            lose(header_ready);
            ++counters_.chunks_dropped;
            if (last) dropping_ = false;
            after_end = last;
            p = next;
            continue;
        }

        if (cut_marker_due_) {
            cut_marker_due_ = false;
            after_end = true;
            p = next;
            continue;
        }

        if (first) {
            const uint16_t wait = static_cast<uint16_t>((bytes[p + 1] << 8) | bytes[p + 2]);
            begin(wait, stamp_ps + pair_byte_offset_ps(p + 3), p + 3);
        }

        for (int i = p + header_bytes; i < next; ++i) {
            const int64_t due = frame_.sfd_ps + int64_t(frame_.bytes.size() + 1) * kEthBytePs;
            const int64_t slack = due - (ready + pair_byte_offset_ps(i));
            counters_.min_slack_ps = std::min(counters_.min_slack_ps, slack);
            if (slack < 0) ++counters_.late;
            frame_.bytes.push_back(bytes[i]);
        }

        if (last) {
            finish(EgressEnd::good);
        } else if (int(frame_.bytes.size()) == kFrameMax) {
            // Only a cut frame reaches 9,216 bytes without a last chunk
            finish(EgressEnd::cut);
            cut_marker_due_ = true;
        }
        after_end = last;
        p = next;
    }
}

}  // namespace bedrock
